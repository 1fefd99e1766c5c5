// ---------------------------------------------------------------------------
// tb_top_smoke.v  Smoke run of mpt_top through every pass
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_top_smoke;

    // =======================================================================
    // Clocks and ports
    // =======================================================================

    reg clk       = 1'b0;
    reg cfg_clk   = 1'b0;
    reg rst_n     = 1'b0;
    reg cfg_rst_n = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #3.3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    reg          edge_valid = 1'b0;
    wire         edge_ready;
    reg  [63:0]  edge_data  = 64'd0;
    reg          cfg_req    = 1'b0;
    wire         cfg_ack;
    reg          cfg_write  = 1'b0;
    reg  [11:0]  cfg_addr   = 12'd0;
    reg  [31:0]  cfg_wdata  = 32'd0;
    wire [31:0]  cfg_rdata;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;
    reg  [127:0] s_axis_tdata  = 128'd0;
    reg          s_axis_tlast  = 1'b0;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tlast;
    wire [72:0]  scan_out;

    mpt_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_data     (edge_data),
        .cfg_req       (cfg_req),
        .cfg_ack       (cfg_ack),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (1'b0),
        .scan_in       (73'd0),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Register port
    // =======================================================================

    reg [31:0] read_value;
    integer    errors = 0;

    task cfg_access(input write, input [11:0] address, input [31:0] data);
        begin
            @(negedge cfg_clk);
            cfg_write = write;
            cfg_addr  = address;
            cfg_wdata = data;
            cfg_req   = ~cfg_req;
            @(negedge cfg_clk);
            while (cfg_ack != cfg_req)
                @(negedge cfg_clk);
            read_value = cfg_rdata;
        end
    endtask

    task wait_idle;
        begin
            cfg_access(1'b0, 12'h001, 32'd0);
            while (read_value[0] | read_value[6])
                cfg_access(1'b0, 12'h001, 32'd0);
        end
    endtask

    // =======================================================================
    // Edge list: 64 runs of 16, sorted by first atom
    // =======================================================================

    // A record file can replace the list (+edges=FILE +records=N)
    reg [63:0]  edge_list [0:2047];
    reg [11:0]  stored_edge [0:1023];
    integer     edge_index  = 0;
    integer     edge_total  = 0;
    integer     record_count = 1025;
    integer     stored_count = 0;
    reg         edge_enable = 1'b0;
    reg [8*256-1:0] edge_file;
    integer     i;
    integer     m;

    initial begin
        for (i = 0; i < 64; i = i + 1) begin
            for (m = 0; m < 16; m = m + 1) begin
                edge_list[16*i + m] = {4'b0000,
                                       16'(m * 97 - 700), 16'(i * 53 - 1600), 16'(m * 211 + i - 1500),
                                       6'((i + 1 + m) % 64), 6'(i)};
            end
        end
        edge_list[1024] = {2'b00, 2'b11, 60'd0};
        if ($value$plusargs("edges=%s", edge_file)) begin
            $readmemh(edge_file, edge_list);
            if (!$value$plusargs("records=%d", record_count))
                record_count = 1;
        end
        for (i = 0; i < record_count; i = i + 1) begin
            if (!edge_list[i][61] & (stored_count < 1024)) begin
                stored_edge[stored_count] = edge_list[i][11:0];
                stored_count = stored_count + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (edge_valid & edge_ready) begin
            edge_index <= edge_index + 1;
            edge_data  <= edge_list[edge_index + 1];
            edge_valid <= (edge_index + 1 < edge_total);
        end else if (edge_enable & ~edge_valid & (edge_index < edge_total)) begin
            edge_valid <= 1'b1;
            edge_data  <= edge_list[edge_index];
        end
    end

    // =======================================================================
    // Tensor input, beat q carries 16'(q * 8 + c) in channel c
    // =======================================================================

    integer load_index  = 0;
    reg     load_enable = 1'b0;

    function [127:0] load_beat(input integer q);
        integer c;
        begin
            for (c = 0; c < 8; c = c + 1)
                load_beat[16*c +: 16] = 16'(q * 8 + c);
        end
    endfunction

    always @(posedge clk) begin
        if (s_axis_tvalid & s_axis_tready) begin
            load_index    <= load_index + 1;
            s_axis_tdata  <= load_beat(load_index + 1);
            s_axis_tlast  <= (load_index + 1 == 575);
            s_axis_tvalid <= (load_index + 1 < 576);
        end else if (load_enable & ~s_axis_tvalid & (load_index < 576)) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= load_beat(load_index);
            s_axis_tlast  <= (load_index == 575);
        end
    end

    // =======================================================================
    // Tensor output with back-pressure
    // =======================================================================

    function [127:0] stored_word(input integer atom, input integer value);
        begin
            case (value / 3)
                0: stored_word = dut.u_tensor_store_0.g_tensor_store.u_macro.memory[4 * atom + value % 3];
                1: stored_word = dut.u_tensor_store_1.g_tensor_store.u_macro.memory[4 * atom + value % 3];
                default: stored_word = dut.u_tensor_store_2.g_tensor_store.u_macro.memory[4 * atom + value % 3];
            endcase
        end
    endfunction

    integer store_index = 0;
    reg     store_enable = 1'b0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle         <= cycle + 1;
        m_axis_tready <= store_enable & ((cycle % 7) != 3);
        if (m_axis_tvalid & m_axis_tready) begin
            if (((store_index % 576) < 3) | ((store_index % 576) > 572))
                $display("store beat %0d last %0d data %h", store_index, m_axis_tlast, m_axis_tdata);
            if (m_axis_tdata !== stored_word((store_index % 576) / 9, store_index % 9)) begin
                $display("ERROR store beat %0d data", store_index);
                errors = errors + 1;
            end
            if (m_axis_tlast != ((store_index % 576) == 575)) begin
                $display("ERROR tlast on beat %0d", store_index);
                errors = errors + 1;
            end
            store_index <= store_index + 1;
        end
    end

    // =======================================================================
    // Operand checks at the tile pins
    // =======================================================================

    // Operand order follows the edge list, and in the interaction pass both
    // tensors match the tensor store, which no pass 4 writes.
    integer op_index = 0;
    integer op_count = 0;
    reg     check_tensors = 1'b0;
    integer n;
    reg [15:0] expect_own;
    reg [15:0] expect_neighbour;

    function [15:0] stored(input integer atom, input integer value, input integer channel);
        reg [127:0] word;
        begin
            case (value / 3)
                0: word = dut.u_tensor_store_0.g_tensor_store.u_macro.memory[4 * atom + value % 3];
                1: word = dut.u_tensor_store_1.g_tensor_store.u_macro.memory[4 * atom + value % 3];
                default: word = dut.u_tensor_store_2.g_tensor_store.u_macro.memory[4 * atom + value % 3];
            endcase
            stored = word[16*channel +: 16];
        end
    endfunction

    always @(posedge clk) begin
        if (dut.op_valid[0]) begin
            if ((dut.op_first[5:0] != stored_edge[op_index][5:0]) | (dut.op_second[5:0] != stored_edge[op_index][11:6])) begin
                $display("ERROR edge %0d atoms %0d %0d", op_index, dut.op_first[5:0], dut.op_second[5:0]);
                errors = errors + 1;
            end
            if (dut.op_last[0] != (op_index == op_count - 1)) begin
                $display("ERROR edge %0d last flag", op_index);
                errors = errors + 1;
            end
            if (check_tensors) begin
                for (n = 0; n < 9; n = n + 1) begin
                    expect_own       = stored(dut.op_first[5:0], n, 5);
                    expect_neighbour = stored(dut.op_second[5:0], n, 5);
                    if ((dut.op_tensor_b[144*5 + 16*n +: 16] !== expect_own) |
                        (dut.op_tensor_a[144*5 + 16*n +: 16] !== expect_neighbour)) begin
                        $display("ERROR edge %0d value %0d tensors %h %h expected %h %h", op_index, n,
                                 dut.op_tensor_b[144*5 + 16*n +: 16], dut.op_tensor_a[144*5 + 16*n +: 16],
                                 expect_own, expect_neighbour);
                        errors = errors + 1;
                    end
                end
            end
            op_index <= op_index + 1;
        end
    end

    // Node-update operands of tile 6 come from the tensor store, and its
    // results go back to the same place.
    reg        check_node = 1'b0;
    reg [143:0] result_6 [0:63];

    always @(posedge clk) begin
        if (check_node & dut.nu_valid[6] & dut.nu_ready[6]) begin
            for (n = 0; n < 9; n = n + 1) begin
                if (dut.op_tensor_b[144*6 + 16*n +: 16] !== stored(dut.nu_atom[17:12], n, 6)) begin
                    $display("ERROR node update atom %0d value %0d tensor %h", dut.nu_atom[17:12], n,
                             dut.op_tensor_b[144*6 + 16*n +: 16]);
                    errors = errors + 1;
                end
            end
        end
        if (dut.res_valid[6])
            result_6[dut.u_tile_6.res_atom] <= dut.res_tensor[144*6 +: 144];
    end

    // Weight words reach the tile of their channel
    integer weight_words = 0;

    always @(posedge clk) begin
        if (dut.weight_write != 8'd0) begin
            weight_words <= weight_words + 1;
            if ((dut.weight_write != (8'd1 << ((dut.access_address - 12'h400) / 12))) |
                (dut.weight_index != (dut.access_address - 12'h400) % 12) |
                (dut.weight_data != dut.access_data)) begin
                $display("ERROR weight write at %h", dut.access_address);
                errors = errors + 1;
            end
        end
    end

    task check_results;
        integer atom;
        integer value;
        begin
            for (atom = 0; atom < 64; atom = atom + 1)
                for (value = 0; value < 9; value = value + 1)
                    if (stored(atom, value, 6) !== result_6[atom][16*value +: 16]) begin
                        $display("ERROR write-back atom %0d value %0d", atom, value);
                        errors = errors + 1;
                    end
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    integer word;
    integer entry;
    integer first_cycle;

    task start_pass(input [2:0] code);
        begin
            cfg_access(1'b1, 12'h000, {29'd0, code});
        end
    endtask

    initial begin
        if (dut.u_feeder.GEOMETRY_LATENCY != dut.u_geometry.GEOMETRY_LATENCY) begin
            $display("ERROR feeder assumes a geometry latency of %0d, the unit has %0d",
                     dut.u_feeder.GEOMETRY_LATENCY, dut.u_geometry.GEOMETRY_LATENCY);
            errors = errors + 1;
        end
        repeat (50) @(posedge cfg_clk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;

        // Registers and the bank sweep
        cfg_access(1'b0, 12'h001, 32'd0);
        $display("status after reset %h", read_value);
        wait_idle;

        // Radial table, value 1.0 - idx/64 and zero slopes
        for (entry = 0; entry < 64; entry = entry + 1)
            for (word = 0; word < 8; word = word + 1)
                cfg_access(1'b1, 12'h200 + 12'(8 * entry + word), {16'd0, 16'(4096 - 64 * entry + word)});

        for (entry = 0; entry < 64; entry = entry + 1)
            for (word = 0; word < 8; word = word + 1)
                if (dut.u_radial_table.g_radial_table.u_macro.memory[entry][32*word +: 32] !== {16'd0, 16'(4096 - 64 * entry + word)}) begin
                    $display("ERROR radial table entry %0d word %0d", entry, word);
                    errors = errors + 1;
                end

        // Weights for the first group
        for (word = 0; word < 96; word = word + 1)
            cfg_access(1'b1, 12'h400 + 12'(word), {16'(word + 1), 16'(word)});
        cfg_access(1'b1, 12'h000, 32'h100);
        $display("%0d weight words written", weight_words);

        // Pass 1
        load_enable = 1'b1;
        start_pass(3'd1);
        wait_idle;
        $display("pass 1 done, %0d beats, status %h", load_index, read_value);
        for (i = 0; i < 576; i = i + 1) begin
            if (stored_word(i / 9, i % 9) !== load_beat(i)) begin
                $display("ERROR load beat %0d stored as %h", i, stored_word(i / 9, i % 9));
                errors = errors + 1;
            end
        end

        // Pass 2
        op_index    = 0;
        op_count    = stored_count;
        edge_total  = record_count;
        edge_enable = 1'b1;
        start_pass(3'd2);
        wait_idle;
        $display("pass 2 done, %0d records, %0d operands, status %h", edge_index, op_index, read_value);
        if (op_index != op_count) begin
            $display("ERROR pass 2 took %0d edges", op_index);
            errors = errors + 1;
        end
        cfg_access(1'b0, 12'h002, 32'd0);
        $display("EDGE_COUNT %0d", read_value);
        cfg_access(1'b0, 12'h003, 32'd0);
        $display("PASS_CYCLES %0d", read_value);

        // Pass 5
        start_pass(3'd5);
        first_cycle = cycle;
        wait_idle;
        $display("pass 5 done, status %h, %0d cycles to the acknowledge", read_value, cycle - first_cycle);
        check_results;

        // Pass 4, with weights for the next group
        for (word = 0; word < 96; word = word + 1)
            cfg_access(1'b1, 12'h400 + 12'(word), {16'(2 * word + 1), 16'(2 * word)});
        cfg_access(1'b1, 12'h000, 32'h104);
        op_index      = 0;
        check_tensors = 1'b1;
        wait_idle;
        check_tensors = 1'b0;
        $display("pass 4 done, %0d operands, status %h", op_index, read_value);
        if (op_index != op_count) begin
            $display("ERROR pass 4 took %0d edges", op_index);
            errors = errors + 1;
        end
        cfg_access(1'b0, 12'h003, 32'd0);
        $display("PASS_CYCLES %0d", read_value);
        if (op_count != 0)
            $display("FIGURE edge_cycles %0.3f", read_value / (1.0 * op_count));

        // Pass 6
        check_node = 1'b1;
        start_pass(3'd6);
        first_cycle = cycle;
        wait_idle;
        check_node = 1'b0;
        check_results;
        $display("pass 6 done, status %h, %0d cycles to the acknowledge", read_value, cycle - first_cycle);

        // Pass 7
        store_enable = 1'b1;
        start_pass(3'd7);
        first_cycle = cycle;
        wait_idle;
        $display("pass 7 done, %0d beats, status %h, %0d cycles to the acknowledge", store_index, read_value, cycle - first_cycle);

        // Command while busy, and a sticky clear
        start_pass(3'd7);
        start_pass(3'd7);
        wait_idle;
        $display("status after a command while busy %h", read_value);
        cfg_access(1'b1, 12'h001, 32'h3C);
        cfg_access(1'b0, 12'h001, 32'd0);
        $display("status after clear %h", read_value);

        if (errors == 0)
            $display("smoke run finished without errors");
        else
            $display("smoke run finished with %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("ERROR timeout");
        $finish;
    end

endmodule
