// ---------------------------------------------------------------------------
// geometry_tb.v  Geometry unit test against model vectors
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module geometry_tb;

    // Edges enter at least five cycles apart
    localparam integer LATENCY = 29;
    localparam integer MIN_GAP = 4;
    localparam integer MAX_VECTORS = 65536;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [15:0]  in_dx = 16'd0;
    reg  [15:0]  in_dy = 16'd0;
    reg  [15:0]  in_dz = 16'd0;
    wire         table_enable;
    wire [5:0]   table_address;
    reg  [255:0] table_data;
    wire         out_valid;
    wire [127:0] out_basis;
    wire [143:0] out_edge_tensor;

    mpt_geometry dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_dx           (in_dx),
        .in_dy           (in_dy),
        .in_dz           (in_dz),
        .table_enable    (table_enable),
        .table_address   (table_address),
        .table_data      (table_data),
        .out_valid       (out_valid),
        .out_basis       (out_basis),
        .out_edge_tensor (out_edge_tensor)
    );

    always #0.5 clk = ~clk;

    // Radial table with the macro's read behaviour
    reg [255:0] table_memory [0:63];

    always @(posedge clk) begin
        if (table_enable)
            table_data <= table_memory[table_address];
        else
            table_data <= {256{1'bx}};
    end

    // Stimulus and checking
    reg [55:0]  inputs [0:MAX_VECTORS-1];
    reg [271:0] expected [0:MAX_VECTORS-1];
    integer     issue_cycle [0:MAX_VECTORS-1];
    integer     count;
    integer     sent;
    integer     received;
    integer     errors;
    integer     cycle;
    integer     gap;
    integer     latency_errors;
    string      directory;

    initial begin
        if (!$value$plusargs("vectors=%s", directory))
            directory = ".";
        $readmemh({directory, "/table.hex"}, table_memory);
        if (!$value$plusargs("count=%d", count))
            count = 1;
        $readmemh({directory, "/input.hex"}, inputs, 0, count - 1);
        $readmemh({directory, "/expected.hex"}, expected, 0, count - 1);
    end

    // Stimulus
    integer reset_cycles = 0;
    reg     done = 1'b0;

    initial begin
        sent = 0;
        received = 0;
        errors = 0;
        latency_errors = 0;
        cycle = 0;
        gap = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset_cycles < 4) begin
            reset_cycles <= reset_cycles + 1;
        end else begin
            rst_n <= 1'b1;
            if (sent < count && gap >= inputs[sent][55:48] && gap >= MIN_GAP) begin
                in_valid <= 1'b1;
                {in_dz, in_dy, in_dx} <= inputs[sent][47:0];
                issue_cycle[sent] = cycle + 1;
                sent = sent + 1;
                gap = 0;
            end else begin
                in_valid <= 1'b0;
                gap = gap + 1;
            end
        end
    end

    // Checking
    always @(posedge clk) begin
        if (out_valid) begin
            if (received >= count) begin
                errors = errors + 1;
                $display("cycle %0d: unexpected output", cycle);
            end else begin
                if (cycle - issue_cycle[received] != LATENCY)
                    latency_errors = latency_errors + 1;
                if ({out_edge_tensor, out_basis} !== expected[received]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("vector %0d: got %h %h expected %h", received,
                                 out_edge_tensor, out_basis, expected[received]);
                end
                received = received + 1;
            end
        end
        if (!done && sent == count && gap > LATENCY + 4) begin
            done <= 1'b1;
            if (received != count)
                errors = errors + 1;
            $display("geometry: %0d vectors, %0d received, %0d errors, %0d latency errors",
                     count, received, errors, latency_errors);
            if (errors == 0 && latency_errors == 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    end

endmodule
