// ---------------------------------------------------------------------------
// mpt_stream_output_slice.v  Two-entry register slice at a stream output
// ---------------------------------------------------------------------------

module mpt_stream_output_slice #(
    parameter integer WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             port_rst_n,
    input  wire             scan_en,

    // Unit side
    input  wire             unit_valid,
    output wire             unit_ready,
    input  wire [WIDTH-1:0] unit_data,
    input  wire             unit_last,

    // Port side
    output reg              port_valid,
    input  wire             port_ready,
    output reg  [WIDTH-1:0] port_data,
    output reg              port_last,
    output reg              last_taken
);

    reg           skid_valid;
    reg [WIDTH:0] skid_entry;

    wire push      = unit_valid & ~skid_valid;
    wire port_free = ~port_valid | port_ready;

    wire [WIDTH:0] next_entry = skid_valid ? skid_entry : {unit_last, unit_data};

    assign unit_ready = ~skid_valid;

    // Skid entry
    // It takes every push made while the output register is full, whether
    // or not port_ready frees that register in the same cycle, so that
    // port_ready never reaches the gate's enable.
    wire skid_clk;

    mpt_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (push & port_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_entry <= {unit_last, unit_data};
    end

    // Output register
    // It has no clock gate, so port_ready only selects its hold.
    always @(posedge clk) begin
        if (port_free)
            port_data <= next_entry[WIDTH-1:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            port_last <= 1'b0;
        else if (port_free)
            port_last <= next_entry[WIDTH];
    end

    // Port valid
    // The pin's reset clears it from the first cycle, and it stays low
    // until the unit's own registered reset has ended.
    always @(posedge clk) begin
        if (!port_rst_n | !rst_n) begin
            port_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= skid_valid | push;
        end
    end

    // Skid state and end of transfer
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            last_taken <= 1'b0;
        end else begin
            skid_valid <= ~port_free & (skid_valid | push);
            last_taken <= port_valid & port_ready & port_last;
        end
    end

endmodule
