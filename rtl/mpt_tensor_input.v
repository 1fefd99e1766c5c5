// ---------------------------------------------------------------------------
// mpt_tensor_input.v  Tensor load from the input AXI4-Stream
// ---------------------------------------------------------------------------

module mpt_tensor_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,

    // AXI4-Stream
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tlast,

    input  wire         start,
    output reg          done,
    output reg          tlast_error_set,

    // Tensor store write, one SRAM a beat
    output reg  [2:0]   store_enable,
    output reg  [7:0]   store_address,
    output reg  [127:0] store_data
);

    // Beat position: value 3k + s of atom a
    reg  [5:0] atom;
    reg  [1:0] bank;
    reg  [1:0] slot;
    reg        active;

    wire accept     = s_axis_tvalid & s_axis_tready;
    wire final_beat = (atom == 6'd63) & (bank == 2'd2) & (slot == 2'd2);
    wire data_clk;

    // Beat register, written to the store in the following cycle
    mpt_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        store_data    <= s_axis_tdata;
        store_address <= {atom, slot};
    end

    // Port ready
    // The pin's reset clears it from the first cycle, and it stays low
    // until the unit's own registered reset has ended.
    always @(posedge clk) begin
        if (!port_rst_n | !rst_n)
            s_axis_tready <= 1'b0;
        else if (start)
            s_axis_tready <= 1'b1;
        else
            s_axis_tready <= active & ~(accept & final_beat);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active          <= 1'b0;
            atom            <= 6'd0;
            bank            <= 2'd0;
            slot            <= 2'd0;
            store_enable    <= 3'd0;
            done            <= 1'b0;
            tlast_error_set <= 1'b0;
        end else if (start) begin
            active          <= 1'b1;
            atom            <= 6'd0;
            bank            <= 2'd0;
            slot            <= 2'd0;
            store_enable    <= 3'd0;
            done            <= 1'b0;
            tlast_error_set <= 1'b0;
        end else begin
            store_enable    <= {3{accept}} & (3'b001 << bank);
            done            <= accept & final_beat;
            tlast_error_set <= accept & (s_axis_tlast != final_beat);
            if (accept & final_beat)
                active <= 1'b0;
            if (accept) begin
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

endmodule
