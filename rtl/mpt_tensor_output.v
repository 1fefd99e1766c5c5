// ---------------------------------------------------------------------------
// mpt_tensor_output.v  Tensor store to the output AXI4-Stream
// ---------------------------------------------------------------------------

module mpt_tensor_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // AXI4-Stream, to its slice
    output reg          beat_valid,
    input  wire         beat_ready,
    output reg  [127:0] beat_data,
    output reg          beat_last,

    input  wire         start,

    // Tensor store read, one SRAM a beat
    output reg  [2:0]   store_enable,
    output reg  [7:0]   store_address,
    input  wire [383:0] store_data
);

    localparam integer DEPTH = 4;

    // Read position: value 3k + s of atom a
    reg  [5:0] atom;
    reg  [1:0] bank;
    reg  [1:0] slot;
    reg        reading;

    // Read pipeline
    reg        request_last;
    reg        arrive;
    reg  [2:0] arrive_bank;
    reg        arrive_last;

    // Skid queue state
    wire [129*DEPTH-1:0] entries;
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [3:0]   filled;

    wire final_beat  = (atom == 6'd63) & (bank == 2'd2) & (slot == 2'd2);
    wire requesting  = (store_enable != 3'd0);
    wire output_free = ~beat_valid | beat_ready;
    wire pop         = output_free & filled[0];

    // Queue room for a new read: the held entries plus the reads in flight
    // must stay under four
    wire [1:0] in_flight = {1'b0, requesting} + {1'b0, arrive};
    wire room        = (in_flight == 2'd0) ? ~filled[3] :
                       (in_flight == 2'd1) ? ~filled[2] : ~filled[1];
    wire launch      = reading & room;

    always @(posedge clk) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            atom         <= 6'd0;
            bank         <= 2'd0;
            slot         <= 2'd0;
            store_enable <= 3'd0;
            arrive       <= 1'b0;
        end else if (start) begin
            reading      <= 1'b1;
            atom         <= 6'd0;
            bank         <= 2'd0;
            slot         <= 2'd0;
            store_enable <= 3'd0;
            arrive       <= 1'b0;
        end else begin
            store_enable <= {3{launch}} & (3'b001 << bank);
            arrive       <= requesting;
            if (launch & final_beat)
                reading <= 1'b0;
            if (launch) begin
                if (slot != 2'd2) begin
                    slot <= slot + 2'd1;
                end else begin
                    slot <= 2'd0;
                    if (bank != 2'd2) begin
                        bank <= bank + 2'd1;
                    end else begin
                        bank <= 2'd0;
                        atom <= atom + 6'd1;
                    end
                end
            end
        end
    end

    // Read request
    wire request_clk;

    mpt_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (launch | requesting),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        store_address <= {atom, slot};
        request_last  <= final_beat;
        arrive_bank   <= store_enable;
        arrive_last   <= request_last;
    end

    // Read data selection
    wire [127:0] arrive_data = ({128{arrive_bank[0]}} & store_data[127:0])
                             | ({128{arrive_bank[1]}} & store_data[255:128])
                             | ({128{arrive_bank[2]}} & store_data[383:256]);

    // Skid queue
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire entry_clk;

            mpt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (arrive & (write_pointer == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [128:0] held_entry;

            always @(posedge entry_clk) begin
                held_entry <= {arrive_last, arrive_data};
            end

            assign entries[129*index +: 129] = held_entry;
        end
    endgenerate

    // Queue fill as a thermometer code
    always @(posedge clk) begin
        if (!rst_n | start) begin
            write_pointer <= 2'd0;
            filled        <= 4'd0;
        end else begin
            if (arrive)
                write_pointer <= write_pointer + 2'd1;
            if (arrive & ~pop)
                filled <= {filled[2:0], 1'b1};
            else if (pop & ~arrive)
                filled <= {1'b0, filled[3:1]};
        end
    end

    // Read pointer
    wire pointer_clk;

    mpt_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (pop | start | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (!rst_n | start)
            read_pointer <= 2'd0;
        else
            read_pointer <= read_pointer + 2'd1;
    end

    // Output register
    wire output_clk;
    wire [128:0] head = entries[129*read_pointer +: 129];

    mpt_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (pop | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        beat_data <= head[127:0];
        if (!rst_n)
            beat_last <= 1'b0;
        else
            beat_last <= head[128];
    end

    // Valid to the slice
    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else if (pop)
            beat_valid <= 1'b1;
        else if (beat_ready)
            beat_valid <= 1'b0;
    end

endmodule
