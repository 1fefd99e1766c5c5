// ---------------------------------------------------------------------------
// mpt_sequencer.v  Pass sequencing, weight swap and pass timing
// ---------------------------------------------------------------------------

module mpt_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // Commands
    input  wire        command_valid,
    input  wire [2:0]  command_code,
    input  wire        weights_ready,
    input  wire        sweep,
    output reg         command_error_set,
    output reg         weights_clear,
    output reg         weight_swap,

    // Pass control
    output reg  [2:0]  pass_code,
    output reg         pass_start,
    output reg         feed_start,
    output wire        busy,
    output wire        message_pass,

    // Completion
    input  wire        load_done,
    input  wire        feed_done,
    input  wire        node_done,
    input  wire        store_done,
    input  wire        tiles_busy,
    input  wire        columns_idle,

    // Pass timing
    input  wire        first_read,
    output wire [31:0] pass_cycles
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_HOLD  = 3'd1;
    localparam [2:0] STATE_WAIT  = 3'd2;
    localparam [2:0] STATE_RUN   = 3'd3;
    localparam [2:0] STATE_DRAIN = 3'd4;

    localparam [2:0] DRAIN_SETTLE = 3'd4;

    reg  [2:0] state;
    reg  [2:0] settle;

    wire message_code = (pass_code == 3'd2) | (pass_code == 3'd3) | (pass_code == 3'd4);
    wire pass_done    = ((pass_code == 3'd1) & load_done)
                      | ((pass_code == 3'd5) & node_done)
                      | ((pass_code == 3'd6) & node_done)
                      | ((pass_code == 3'd7) & store_done);
    wire drained      = (settle == 3'd0) & ~tiles_busy & columns_idle;

    assign busy         = (state != STATE_IDLE);
    assign message_pass = busy & message_code;

    // Pass state
    always @(posedge clk) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            pass_code         <= 3'd0;
            pass_start        <= 1'b0;
            feed_start        <= 1'b0;
            weight_swap       <= 1'b0;
            weights_clear     <= 1'b0;
            command_error_set <= 1'b0;
            settle            <= 3'd0;
        end else begin
            pass_start        <= 1'b0;
            feed_start        <= 1'b0;
            weight_swap       <= 1'b0;
            weights_clear     <= 1'b0;
            command_error_set <= command_valid & busy;
            if (settle != 3'd0)
                settle <= settle - 3'd1;

            case (state)
                STATE_IDLE: begin
                    if (command_valid) begin
                        pass_code <= command_code;
                        state     <= STATE_HOLD;
                    end
                end

                STATE_HOLD: begin
                    if (!sweep) begin
                        pass_start <= 1'b1;
                        if (message_code)
                            state <= STATE_WAIT;
                        else
                            state <= STATE_RUN;
                    end
                end

                STATE_WAIT: begin
                    if (weights_ready) begin
                        weight_swap   <= 1'b1;
                        weights_clear <= 1'b1;
                        feed_start    <= 1'b1;
                        state         <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    if (message_code) begin
                        if (feed_done) begin
                            settle <= DRAIN_SETTLE;
                            state  <= STATE_DRAIN;
                        end
                    end else if (pass_done) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_DRAIN: begin
                    if (drained)
                        state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Pass cycles
    // The count is split into two halves with a registered carry to keep
    // the incrementer short. The high half catches up one cycle after a wrap.
    reg        counting;
    reg        carry;
    reg [15:0] cycles_low;
    reg [15:0] cycles_high;

    wire count_clear = pass_start & message_code;
    wire count_stop  = (state == STATE_DRAIN) & drained;

    always @(posedge clk) begin
        if (!rst_n) begin
            counting    <= 1'b0;
            carry       <= 1'b0;
            cycles_low  <= 16'd0;
            cycles_high <= 16'd0;
        end else if (count_clear) begin
            counting    <= 1'b0;
            carry       <= 1'b0;
            cycles_low  <= 16'd0;
            cycles_high <= 16'd0;
        end else begin
            if (first_read & ~counting & (state == STATE_RUN)) begin
                counting   <= 1'b1;
                cycles_low <= 16'd1;
            end else if (counting & ~count_stop) begin
                cycles_low <= cycles_low + 16'd1;
            end
            if (count_stop)
                counting <= 1'b0;
            carry       <= counting & ~count_stop & (cycles_low == 16'hFFFF);
            cycles_high <= cycles_high + {15'd0, carry};
        end
    end

    assign pass_cycles = {cycles_high, cycles_low};

endmodule
