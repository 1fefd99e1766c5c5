// ---------------------------------------------------------------------------
// mpt_stream_slice.v  Two-entry register slice at a stream input
// ---------------------------------------------------------------------------

module mpt_stream_slice #(
    parameter integer WIDTH = 64,
    parameter integer BEATS = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             port_rst_n,
    input  wire             scan_en,
    input  wire             start,

    // Port side
    input  wire             port_valid,
    output reg              port_ready,
    input  wire [WIDTH-1:0] port_data,
    input  wire             port_end,

    // Unit side
    output wire             unit_valid,
    input  wire             unit_ready,
    output wire [WIDTH-1:0] unit_data
);

    reg                open;
    reg  [1:0]         held;
    reg                write_pointer;
    reg                read_pointer;
    wire [2*WIDTH-1:0] entries;
    wire               last_beat;

    wire push = port_valid & port_ready;
    wire pop  = unit_valid & unit_ready;

    assign unit_valid = held[read_pointer];
    assign unit_data  = entries[WIDTH*read_pointer +: WIDTH];

    // Entries
    // The free entry is written in every cycle in which the port is ready,
    // whatever its valid, so that no port input reaches a gate enable. The
    // entry counts as held only when the port's valid was high.
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] held_entry;

            mpt_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (port_ready & (write_pointer == index)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                held_entry <= port_data;
            end

            assign entries[WIDTH*index +: WIDTH] = held_entry;
        end
    endgenerate

    // Entry state
    wire [1:0] written   = {2{push}} & (write_pointer ? 2'b10 : 2'b01);
    wire [1:0] taken     = {2{pop}} & (read_pointer ? 2'b10 : 2'b01);
    wire [1:0] held_next = (held & ~taken) | written;
    wire       open_next = open & ~(push & (port_end | last_beat));

    always @(posedge clk) begin
        if (!rst_n) begin
            open          <= 1'b0;
            held          <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else if (start) begin
            open          <= 1'b1;
            held          <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            open          <= open_next;
            held          <= held_next;
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
        end
    end

    // Port ready
    // The pin's reset clears it from the first cycle, and it stays low
    // until the unit's own registered reset has ended.
    always @(posedge clk) begin
        if (!port_rst_n | !rst_n)
            port_ready <= 1'b0;
        else if (start)
            port_ready <= 1'b1;
        else
            port_ready <= open_next & ~(held_next[0] & held_next[1]);
    end

    // Beat count
    // The beats passed on are counted rather than those taken at the port,
    // so that the port's valid stays out of the counter. The port's beat
    // is the last when those passed on and those held come to BEATS - 1.
    generate
        if (BEATS > 0) begin : g_count
            localparam integer BITS           = $clog2(BEATS);
            localparam [31:0]  LAST_NONE_HELD = BEATS - 1;
            localparam [31:0]  LAST_ONE_HELD  = BEATS - 2;

            reg  [BITS-1:0] passed;
            wire            count_clk;

            mpt_clock_gate u_count_gate (
                .clk       (clk),
                .enable    (pop | start | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n | start)
                    passed <= {BITS{1'b0}};
                else
                    passed <= passed + 1'b1;
            end

            assign last_beat = ((held == 2'b00) & (passed == LAST_NONE_HELD[BITS-1:0]))
                             | ((held[0] ^ held[1]) & (passed == LAST_ONE_HELD[BITS-1:0]));
        end else begin : g_open
            assign last_beat = 1'b0;
        end
    endgenerate

endmodule
