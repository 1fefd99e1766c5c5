// ---------------------------------------------------------------------------
// mpt_top.v  Coppermine-MPT message-passing engine top level
// ---------------------------------------------------------------------------

module mpt_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,

    // Edge stream
    input  wire         edge_valid,
    output wire         edge_ready,
    input  wire [63:0]  edge_data,

    // Register port
    input  wire         cfg_req,
    output wire         cfg_ack,
    input  wire         cfg_write,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,

    // Tensor input
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tlast,

    // Tensor output
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tlast,

    // Scan
    input  wire         scan_en,
    input  wire [72:0]  scan_in,
    output wire [72:0]  scan_out
);

    // =======================================================================
    // Core reset
    // =======================================================================

    // rst_n is registered here for the top's units and again for each
    // column, whose feeder column, column and two tiles share the copy. The
    // raw pin drives only edge_ready, s_axis_tready and m_axis_tvalid in the
    // stream slices and the clk side of the register port, which must
    // follow it from its first cycle.
    //
    // A release reaches the top's units one cycle after the pin, the columns
    // after two and the tile logic after three, and nothing can start in
    // between. A column holds its sweep active while in reset, so the
    // sequencer holds any command until every column has swept all 128
    // words from its own release. Ops, node updates and weight swaps follow
    // a command, and a register transfer waits tens of cycles for the core
    // to be seen out of reset on cfg_clk.
    reg core_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // Synthesis would merge these four identical flops into one, so each
    // is kept.
    reg [3:0] column_rst_n;

    genvar reset_column;
    generate
        for (reset_column = 0; reset_column < 4; reset_column = reset_column + 1) begin : g_column_reset
            (* keep *)
            always @(posedge clk) begin
                column_rst_n[reset_column] <= core_rst_n;
            end
        end
    endgenerate

    // =======================================================================
    // Register port
    // =======================================================================

    wire        request_level;
    wire        held_write;
    wire [11:0] held_address;
    wire [31:0] held_data;
    wire        acknowledge_level;
    wire        core_ready;
    wire        access;
    wire        access_write;
    wire [11:0] access_address;
    wire [31:0] access_data;
    wire [31:0] read_data;

    mpt_cfg_port u_cfg_port (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_rst_n),
        .scan_en           (scan_en),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .acknowledge_level (acknowledge_level),
        .core_ready        (core_ready),
        .request_level     (request_level),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_data         (held_data)
    );

    mpt_cfg_core u_cfg_core (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .request_level     (request_level),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_data         (held_data),
        .acknowledge_level (acknowledge_level),
        .core_ready        (core_ready),
        .read_held         (cfg_rdata),
        .access            (access),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .read_data         (read_data)
    );

    // =======================================================================
    // Registers and sequencer
    // =======================================================================

    wire         command_valid;
    wire [2:0]   command_code;
    wire         weights_ready;
    wire         weights_clear;
    wire         weight_swap;
    wire         busy;
    wire         message_pass;
    wire         sweep;
    wire         overflow_set;
    wire         command_error_set;
    wire         tlast_error_set;
    wire [10:0]  edge_count;
    wire [31:0]  pass_cycles;
    wire [7:0]   weight_write;
    wire [3:0]   weight_index;
    wire [31:0]  weight_data;
    wire         table_write;
    wire [5:0]   table_address;
    wire [255:0] table_data;

    mpt_cfg_registers u_registers (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .access            (access),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .read_data         (read_data),
        .command_valid     (command_valid),
        .command_code      (command_code),
        .weights_ready     (weights_ready),
        .weights_clear     (weights_clear),
        .busy              (busy),
        .message_pass      (message_pass),
        .sweep             (sweep),
        .overflow_set      (overflow_set),
        .command_error_set (command_error_set),
        .tlast_error_set   (tlast_error_set),
        .edge_count        (edge_count),
        .pass_cycles       (pass_cycles),
        .weight_write      (weight_write),
        .weight_index      (weight_index),
        .weight_data       (weight_data),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_data        (table_data)
    );

    wire [2:0] pass_code;
    wire       pass_start;
    wire       feed_start;
    wire       load_done;
    wire       feed_done;
    wire       node_done;
    wire       store_done;
    wire       first_read;
    wire [7:0] tile_busy;
    wire [3:0] column_idle;
    wire [3:0] column_sweep;

    assign sweep = |column_sweep;

    mpt_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .command_valid     (command_valid),
        .command_code      (command_code),
        .weights_ready     (weights_ready),
        .sweep             (sweep),
        .command_error_set (command_error_set),
        .weights_clear     (weights_clear),
        .weight_swap       (weight_swap),
        .pass_code         (pass_code),
        .pass_start        (pass_start),
        .feed_start        (feed_start),
        .busy              (busy),
        .message_pass      (message_pass),
        .load_done         (load_done),
        .feed_done         (feed_done),
        .node_done         (node_done),
        .store_done        (store_done),
        .tiles_busy        (|tile_busy),
        .columns_idle      (&column_idle),
        .first_read        (first_read),
        .pass_cycles       (pass_cycles)
    );

    // =======================================================================
    // Edge intake and edge buffer
    // =======================================================================

    wire         edge_start = pass_start & (pass_code == 3'd2);
    wire         record_valid;
    wire         record_ready;
    wire [63:0]  record_data;

    mpt_stream_slice #(
        .WIDTH (64),
        .BEATS (0)
    ) u_edge_slice (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .port_rst_n (rst_n),
        .scan_en    (scan_en),
        .start      (edge_start),
        .port_valid (edge_valid),
        .port_ready (edge_ready),
        .port_data  (edge_data),
        .port_end   (edge_data[60]),
        .unit_valid (record_valid),
        .unit_ready (record_ready),
        .unit_data  (record_data)
    );

    wire         intake_enable;
    wire [7:0]   intake_address;
    wire [255:0] intake_data;
    wire         intake_head_valid;
    wire [61:0]  intake_head;
    wire         intake_second_valid;
    wire         intake_second_edge;
    wire         intake_pop;

    mpt_edge_intake u_edge_intake (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stream_valid   (record_valid),
        .stream_ready   (record_ready),
        .stream_data    (record_data),
        .start          (edge_start),
        .buffer_enable  (intake_enable),
        .buffer_address (intake_address),
        .buffer_data    (intake_data),
        .head_valid     (intake_head_valid),
        .head           (intake_head),
        .second_valid   (intake_second_valid),
        .second_edge    (intake_second_edge),
        .pop            (intake_pop),
        .edge_count     (edge_count),
        .overflow_set   (overflow_set)
    );

    wire         replay_enable;
    wire [7:0]   replay_address;
    wire [255:0] edge_word;

    mpt_sram_1p #(
        .KIND  (0),
        .DEPTH (256),
        .WIDTH (256),
        .ABITS (8)
    ) u_edge_buffer (
        .clk        (clk),
        .enable     (intake_enable | replay_enable),
        .write      (intake_enable),
        .address    (intake_enable ? intake_address : replay_address),
        .write_data (intake_data),
        .read_data  (edge_word)
    );

    // =======================================================================
    // Feeder, geometry and radial table
    // =======================================================================

    wire          neighbour_enable;
    wire [7:0]    neighbour_address;
    wire [2:0]    neighbour_load;
    wire [2:0]    own_load;
    wire [383:0]  tensor_word;
    wire          geometry_valid;
    wire [15:0]   geometry_dx;
    wire [15:0]   geometry_dy;
    wire [15:0]   geometry_dz;
    wire          geometry_out_valid;
    wire [127:0]  geometry_out_basis;
    wire [143:0]  geometry_out_edge_tensor;
    wire          feed_valid;
    wire          feed_kind;
    wire          feed_embedding;
    wire          feed_last;
    wire [5:0]    feed_first;
    wire [5:0]    feed_second;
    wire [127:0]  feed_basis;
    wire [143:0]  feed_edge_tensor;

    mpt_feeder u_feeder (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .scan_en                  (scan_en),
        .pass_code                (pass_code),
        .start                    (feed_start),
        .edge_count               (edge_count),
        .done                     (feed_done),
        .first_read               (first_read),
        .intake_head_valid        (intake_head_valid),
        .intake_head              (intake_head),
        .intake_second_valid      (intake_second_valid),
        .intake_second_edge       (intake_second_edge),
        .intake_pop               (intake_pop),
        .buffer_enable            (replay_enable),
        .buffer_address           (replay_address),
        .buffer_data              (edge_word),
        .store_enable             (neighbour_enable),
        .store_address            (neighbour_address),
        .neighbour_load           (neighbour_load),
        .own_load                 (own_load),
        .geometry_valid           (geometry_valid),
        .geometry_dx              (geometry_dx),
        .geometry_dy              (geometry_dy),
        .geometry_dz              (geometry_dz),
        .geometry_out_valid       (geometry_out_valid),
        .geometry_out_basis       (geometry_out_basis),
        .geometry_out_edge_tensor (geometry_out_edge_tensor),
        .feed_valid               (feed_valid),
        .feed_kind                (feed_kind),
        .feed_embedding           (feed_embedding),
        .feed_last                (feed_last),
        .feed_first               (feed_first),
        .feed_second              (feed_second),
        .feed_basis               (feed_basis),
        .feed_edge_tensor         (feed_edge_tensor)
    );

    wire         table_enable;
    wire [5:0]   table_read_address;
    wire [255:0] table_word;

    mpt_geometry u_geometry (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (geometry_valid),
        .in_dx           (geometry_dx),
        .in_dy           (geometry_dy),
        .in_dz           (geometry_dz),
        .table_enable    (table_enable),
        .table_address   (table_read_address),
        .table_data      (table_word),
        .out_valid       (geometry_out_valid),
        .out_basis       (geometry_out_basis),
        .out_edge_tensor (geometry_out_edge_tensor)
    );

    // The register file writes the table only outside message passes, when
    // the geometry unit does not read it.
    mpt_sram_1p #(
        .KIND  (1),
        .DEPTH (64),
        .WIDTH (256),
        .ABITS (6)
    ) u_radial_table (
        .clk        (clk),
        .enable     (table_write | table_enable),
        .write      (table_write),
        .address    (table_write ? table_address : table_read_address),
        .write_data (table_data),
        .read_data  (table_word)
    );

    // =======================================================================
    // Tensor store
    // =======================================================================

    wire [2:0]   load_enable;
    wire [7:0]   load_address;
    wire [127:0] load_data;
    wire [2:0]   node_enable;
    wire         node_write;
    wire [7:0]   node_address;
    wire [383:0] node_data;
    wire [2:0]   unload_enable;
    wire [7:0]   unload_address;

    // Tensor input, with tlast carried above the data
    wire         load_start = pass_start & (pass_code == 3'd1);
    wire         input_valid;
    wire         input_ready;
    wire [128:0] input_beat;

    mpt_stream_slice #(
        .WIDTH (129),
        .BEATS (576)
    ) u_tensor_input_slice (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .port_rst_n (rst_n),
        .scan_en    (scan_en),
        .start      (load_start),
        .port_valid (s_axis_tvalid),
        .port_ready (s_axis_tready),
        .port_data  ({s_axis_tlast, s_axis_tdata}),
        .port_end   (1'b0),
        .unit_valid (input_valid),
        .unit_ready (input_ready),
        .unit_data  (input_beat)
    );

    mpt_tensor_input u_tensor_input (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .beat_valid      (input_valid),
        .beat_ready      (input_ready),
        .beat_data       (input_beat[127:0]),
        .beat_last       (input_beat[128]),
        .start           (load_start),
        .done            (load_done),
        .tlast_error_set (tlast_error_set),
        .store_enable    (load_enable),
        .store_address   (load_address),
        .store_data      (load_data)
    );

    // Tensor output
    wire         output_valid;
    wire         output_ready;
    wire [127:0] output_data;
    wire         output_last;

    mpt_tensor_output u_tensor_output (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .beat_valid    (output_valid),
        .beat_ready    (output_ready),
        .beat_data     (output_data),
        .beat_last     (output_last),
        .start         (pass_start & (pass_code == 3'd7)),
        .store_enable  (unload_enable),
        .store_address (unload_address),
        .store_data    (tensor_word)
    );

    // A store ends when its last beat is taken at the port.
    mpt_stream_output_slice #(
        .WIDTH (128)
    ) u_tensor_output_slice (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .port_rst_n (rst_n),
        .scan_en    (scan_en),
        .unit_valid (output_valid),
        .unit_ready (output_ready),
        .unit_data  (output_data),
        .unit_last  (output_last),
        .port_valid (m_axis_tvalid),
        .port_ready (m_axis_tready),
        .port_data  (m_axis_tdata),
        .port_last  (m_axis_tlast),
        .last_taken (store_done)
    );

    // Only one pass owns the tensor store at a time
    wire       loading   = |load_enable;
    wire       updating  = |node_enable;
    wire       unloading = |unload_enable;
    wire [7:0] tensor_address = loading   ? load_address
                              : updating  ? node_address
                              : unloading ? unload_address
                              :             neighbour_address;

    mpt_sram_1p #(
        .KIND  (2),
        .DEPTH (256),
        .WIDTH (128),
        .ABITS (8)
    ) u_tensor_store_0 (
        .clk        (clk),
        .enable     (load_enable[0] | node_enable[0] | unload_enable[0] | neighbour_enable),
        .write      (loading | (updating & node_write)),
        .address    (tensor_address),
        .write_data (({128{loading}} & load_data) | node_data[127:0]),
        .read_data  (tensor_word[127:0])
    );

    mpt_sram_1p #(
        .KIND  (2),
        .DEPTH (256),
        .WIDTH (128),
        .ABITS (8)
    ) u_tensor_store_1 (
        .clk        (clk),
        .enable     (load_enable[1] | node_enable[1] | unload_enable[1] | neighbour_enable),
        .write      (loading | (updating & node_write)),
        .address    (tensor_address),
        .write_data (({128{loading}} & load_data) | node_data[255:128]),
        .read_data  (tensor_word[255:128])
    );

    mpt_sram_1p #(
        .KIND  (2),
        .DEPTH (256),
        .WIDTH (128),
        .ABITS (8)
    ) u_tensor_store_2 (
        .clk        (clk),
        .enable     (load_enable[2] | node_enable[2] | unload_enable[2] | neighbour_enable),
        .write      (loading | (updating & node_write)),
        .address    (tensor_address),
        .write_data (({128{loading}} & load_data) | node_data[383:256]),
        .read_data  (tensor_word[383:256])
    );

    // =======================================================================
    // Node update
    // =======================================================================

    wire          fetch;
    wire [5:0]    fetch_atom;
    wire          present;
    wire [3:0]    sums_ready;
    wire [3:0]    taken;
    wire [7:0]    res_valid;
    wire [1151:0] res_tensor;
    wire [2:0]    node_load;
    wire [1151:0] op_tensor_b;

    mpt_node_update_path u_node_update (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start         (pass_start & ((pass_code == 3'd5) | (pass_code == 3'd6))),
        .embedding     (pass_code == 3'd5),
        .done          (node_done),
        .fetch         (fetch),
        .fetch_atom    (fetch_atom),
        .present       (present),
        .sums_ready    (sums_ready),
        .taken         (taken),
        .res_valid     (res_valid),
        .tensor_load   (node_load),
        .held_tensor   (op_tensor_b),
        .store_enable  (node_enable),
        .store_write   (node_write),
        .store_address (node_address),
        .store_data    (node_data)
    );

    // =======================================================================
    // Columns
    // =======================================================================

    // Column c serves u_tile_c as north and u_tile_(c+4) as south. Tensor
    // store reads go straight into the column registers, channel c of each
    // word to the north tile and channel c + 4 to the south tile.
    wire [2:0] tensor_b_load = own_load | node_load;
    wire [3:0]    op_valid;
    wire [7:0]    op_kind;
    wire [3:0]    op_last;
    wire [23:0]   op_first;
    wire [23:0]   op_second;
    wire [511:0]  op_basis;
    wire [1151:0] op_tensor_a;
    wire [7:0]    nu_valid;
    wire [7:0]    nu_ready;
    wire [3:0]    nu_embedding;
    wire [23:0]   nu_atom;
    wire [1439:0] nu_sum;
    wire [7:0]    upd_valid;
    wire [7:0]    upd_ready;
    wire [47:0]   upd_atom;
    wire [1439:0] upd_sum;
    wire [3:0]    read_valid;
    wire [3:0]    read_ready;
    wire [3:0]    read_tile;
    wire [23:0]   read_atom;
    wire [3:0]    sum_valid;
    wire [3:0]    sum_tile;
    wire [23:0]   sum_atom;

    mpt_feeder_column u_feeder_column_0 (
        .clk                  (clk),
        .rst_n                (column_rst_n[0]),
        .scan_en              (scan_en),
        .feed_valid           (feed_valid),
        .feed_kind            (feed_kind),
        .feed_embedding       (feed_embedding),
        .feed_last            (feed_last),
        .feed_first           (feed_first),
        .feed_second          (feed_second),
        .feed_basis           (feed_basis),
        .feed_edge_tensor     (feed_edge_tensor),
        .neighbour_load       (neighbour_load),
        .tensor_b_load        (tensor_b_load),
        .north_store          ({tensor_word[271:256], tensor_word[143:128], tensor_word[15:0]}),
        .south_store          ({tensor_word[335:320], tensor_word[207:192], tensor_word[79:64]}),
        .north_res_valid      (res_valid[0]),
        .north_res_tensor     (res_tensor[143:0]),
        .south_res_valid      (res_valid[4]),
        .south_res_tensor     (res_tensor[719:576]),
        .op_valid             (op_valid[0]),
        .op_kind              (op_kind[1:0]),
        .op_last              (op_last[0]),
        .op_first             (op_first[5:0]),
        .op_second            (op_second[5:0]),
        .op_basis             (op_basis[127:0]),
        .north_tensor_a       (op_tensor_a[143:0]),
        .south_tensor_a       (op_tensor_a[719:576]),
        .north_tensor_b       (op_tensor_b[143:0]),
        .south_tensor_b       (op_tensor_b[719:576]),
        .fetch                (fetch),
        .fetch_atom           (fetch_atom),
        .fetch_embedding      (pass_code == 3'd5),
        .present              (present),
        .sums_ready           (sums_ready[0]),
        .taken                (taken[0]),
        .read_valid           (read_valid[0]),
        .read_ready           (read_ready[0]),
        .read_tile            (read_tile[0]),
        .read_atom            (read_atom[5:0]),
        .sum_valid            (sum_valid[0]),
        .sum_tile             (sum_tile[0]),
        .north_nu_valid       (nu_valid[0]),
        .north_nu_ready       (nu_ready[0]),
        .south_nu_valid       (nu_valid[4]),
        .south_nu_ready       (nu_ready[4]),
        .nu_atom              (nu_atom[5:0]),
        .nu_embedding         (nu_embedding[0])
    );

    mpt_column u_column_0 (
        .clk             (clk),
        .rst_n           (column_rst_n[0]),
        .scan_en         (scan_en),
        .north_upd_valid (upd_valid[0]),
        .north_upd_ready (upd_ready[0]),
        .north_upd_atom  (upd_atom[5:0]),
        .north_upd_sum   (upd_sum[179:0]),
        .south_upd_valid (upd_valid[4]),
        .south_upd_ready (upd_ready[4]),
        .south_upd_atom  (upd_atom[29:24]),
        .south_upd_sum   (upd_sum[899:720]),
        .read_valid      (read_valid[0]),
        .read_ready      (read_ready[0]),
        .read_tile       (read_tile[0]),
        .read_atom       (read_atom[5:0]),
        .sum_valid       (sum_valid[0]),
        .sum_tile        (sum_tile[0]),
        .sum_atom        (sum_atom[5:0]),
        .north_nu_sum    (nu_sum[179:0]),
        .south_nu_sum    (nu_sum[899:720]),
        .sweep           (column_sweep[0]),
        .idle            (column_idle[0])
    );

    mpt_feeder_column u_feeder_column_1 (
        .clk                  (clk),
        .rst_n                (column_rst_n[1]),
        .scan_en              (scan_en),
        .feed_valid           (feed_valid),
        .feed_kind            (feed_kind),
        .feed_embedding       (feed_embedding),
        .feed_last            (feed_last),
        .feed_first           (feed_first),
        .feed_second          (feed_second),
        .feed_basis           (feed_basis),
        .feed_edge_tensor     (feed_edge_tensor),
        .neighbour_load       (neighbour_load),
        .tensor_b_load        (tensor_b_load),
        .north_store          ({tensor_word[287:272], tensor_word[159:144], tensor_word[31:16]}),
        .south_store          ({tensor_word[351:336], tensor_word[223:208], tensor_word[95:80]}),
        .north_res_valid      (res_valid[1]),
        .north_res_tensor     (res_tensor[287:144]),
        .south_res_valid      (res_valid[5]),
        .south_res_tensor     (res_tensor[863:720]),
        .op_valid             (op_valid[1]),
        .op_kind              (op_kind[3:2]),
        .op_last              (op_last[1]),
        .op_first             (op_first[11:6]),
        .op_second            (op_second[11:6]),
        .op_basis             (op_basis[255:128]),
        .north_tensor_a       (op_tensor_a[287:144]),
        .south_tensor_a       (op_tensor_a[863:720]),
        .north_tensor_b       (op_tensor_b[287:144]),
        .south_tensor_b       (op_tensor_b[863:720]),
        .fetch                (fetch),
        .fetch_atom           (fetch_atom),
        .fetch_embedding      (pass_code == 3'd5),
        .present              (present),
        .sums_ready           (sums_ready[1]),
        .taken                (taken[1]),
        .read_valid           (read_valid[1]),
        .read_ready           (read_ready[1]),
        .read_tile            (read_tile[1]),
        .read_atom            (read_atom[11:6]),
        .sum_valid            (sum_valid[1]),
        .sum_tile             (sum_tile[1]),
        .north_nu_valid       (nu_valid[1]),
        .north_nu_ready       (nu_ready[1]),
        .south_nu_valid       (nu_valid[5]),
        .south_nu_ready       (nu_ready[5]),
        .nu_atom              (nu_atom[11:6]),
        .nu_embedding         (nu_embedding[1])
    );

    mpt_column u_column_1 (
        .clk             (clk),
        .rst_n           (column_rst_n[1]),
        .scan_en         (scan_en),
        .north_upd_valid (upd_valid[1]),
        .north_upd_ready (upd_ready[1]),
        .north_upd_atom  (upd_atom[11:6]),
        .north_upd_sum   (upd_sum[359:180]),
        .south_upd_valid (upd_valid[5]),
        .south_upd_ready (upd_ready[5]),
        .south_upd_atom  (upd_atom[35:30]),
        .south_upd_sum   (upd_sum[1079:900]),
        .read_valid      (read_valid[1]),
        .read_ready      (read_ready[1]),
        .read_tile       (read_tile[1]),
        .read_atom       (read_atom[11:6]),
        .sum_valid       (sum_valid[1]),
        .sum_tile        (sum_tile[1]),
        .sum_atom        (sum_atom[11:6]),
        .north_nu_sum    (nu_sum[359:180]),
        .south_nu_sum    (nu_sum[1079:900]),
        .sweep           (column_sweep[1]),
        .idle            (column_idle[1])
    );

    mpt_feeder_column u_feeder_column_2 (
        .clk                  (clk),
        .rst_n                (column_rst_n[2]),
        .scan_en              (scan_en),
        .feed_valid           (feed_valid),
        .feed_kind            (feed_kind),
        .feed_embedding       (feed_embedding),
        .feed_last            (feed_last),
        .feed_first           (feed_first),
        .feed_second          (feed_second),
        .feed_basis           (feed_basis),
        .feed_edge_tensor     (feed_edge_tensor),
        .neighbour_load       (neighbour_load),
        .tensor_b_load        (tensor_b_load),
        .north_store          ({tensor_word[303:288], tensor_word[175:160], tensor_word[47:32]}),
        .south_store          ({tensor_word[367:352], tensor_word[239:224], tensor_word[111:96]}),
        .north_res_valid      (res_valid[2]),
        .north_res_tensor     (res_tensor[431:288]),
        .south_res_valid      (res_valid[6]),
        .south_res_tensor     (res_tensor[1007:864]),
        .op_valid             (op_valid[2]),
        .op_kind              (op_kind[5:4]),
        .op_last              (op_last[2]),
        .op_first             (op_first[17:12]),
        .op_second            (op_second[17:12]),
        .op_basis             (op_basis[383:256]),
        .north_tensor_a       (op_tensor_a[431:288]),
        .south_tensor_a       (op_tensor_a[1007:864]),
        .north_tensor_b       (op_tensor_b[431:288]),
        .south_tensor_b       (op_tensor_b[1007:864]),
        .fetch                (fetch),
        .fetch_atom           (fetch_atom),
        .fetch_embedding      (pass_code == 3'd5),
        .present              (present),
        .sums_ready           (sums_ready[2]),
        .taken                (taken[2]),
        .read_valid           (read_valid[2]),
        .read_ready           (read_ready[2]),
        .read_tile            (read_tile[2]),
        .read_atom            (read_atom[17:12]),
        .sum_valid            (sum_valid[2]),
        .sum_tile             (sum_tile[2]),
        .north_nu_valid       (nu_valid[2]),
        .north_nu_ready       (nu_ready[2]),
        .south_nu_valid       (nu_valid[6]),
        .south_nu_ready       (nu_ready[6]),
        .nu_atom              (nu_atom[17:12]),
        .nu_embedding         (nu_embedding[2])
    );

    mpt_column u_column_2 (
        .clk             (clk),
        .rst_n           (column_rst_n[2]),
        .scan_en         (scan_en),
        .north_upd_valid (upd_valid[2]),
        .north_upd_ready (upd_ready[2]),
        .north_upd_atom  (upd_atom[17:12]),
        .north_upd_sum   (upd_sum[539:360]),
        .south_upd_valid (upd_valid[6]),
        .south_upd_ready (upd_ready[6]),
        .south_upd_atom  (upd_atom[41:36]),
        .south_upd_sum   (upd_sum[1259:1080]),
        .read_valid      (read_valid[2]),
        .read_ready      (read_ready[2]),
        .read_tile       (read_tile[2]),
        .read_atom       (read_atom[17:12]),
        .sum_valid       (sum_valid[2]),
        .sum_tile        (sum_tile[2]),
        .sum_atom        (sum_atom[17:12]),
        .north_nu_sum    (nu_sum[539:360]),
        .south_nu_sum    (nu_sum[1259:1080]),
        .sweep           (column_sweep[2]),
        .idle            (column_idle[2])
    );

    mpt_feeder_column u_feeder_column_3 (
        .clk                  (clk),
        .rst_n                (column_rst_n[3]),
        .scan_en              (scan_en),
        .feed_valid           (feed_valid),
        .feed_kind            (feed_kind),
        .feed_embedding       (feed_embedding),
        .feed_last            (feed_last),
        .feed_first           (feed_first),
        .feed_second          (feed_second),
        .feed_basis           (feed_basis),
        .feed_edge_tensor     (feed_edge_tensor),
        .neighbour_load       (neighbour_load),
        .tensor_b_load        (tensor_b_load),
        .north_store          ({tensor_word[319:304], tensor_word[191:176], tensor_word[63:48]}),
        .south_store          ({tensor_word[383:368], tensor_word[255:240], tensor_word[127:112]}),
        .north_res_valid      (res_valid[3]),
        .north_res_tensor     (res_tensor[575:432]),
        .south_res_valid      (res_valid[7]),
        .south_res_tensor     (res_tensor[1151:1008]),
        .op_valid             (op_valid[3]),
        .op_kind              (op_kind[7:6]),
        .op_last              (op_last[3]),
        .op_first             (op_first[23:18]),
        .op_second            (op_second[23:18]),
        .op_basis             (op_basis[511:384]),
        .north_tensor_a       (op_tensor_a[575:432]),
        .south_tensor_a       (op_tensor_a[1151:1008]),
        .north_tensor_b       (op_tensor_b[575:432]),
        .south_tensor_b       (op_tensor_b[1151:1008]),
        .fetch                (fetch),
        .fetch_atom           (fetch_atom),
        .fetch_embedding      (pass_code == 3'd5),
        .present              (present),
        .sums_ready           (sums_ready[3]),
        .taken                (taken[3]),
        .read_valid           (read_valid[3]),
        .read_ready           (read_ready[3]),
        .read_tile            (read_tile[3]),
        .read_atom            (read_atom[23:18]),
        .sum_valid            (sum_valid[3]),
        .sum_tile             (sum_tile[3]),
        .north_nu_valid       (nu_valid[3]),
        .north_nu_ready       (nu_ready[3]),
        .south_nu_valid       (nu_valid[7]),
        .south_nu_ready       (nu_ready[7]),
        .nu_atom              (nu_atom[23:18]),
        .nu_embedding         (nu_embedding[3])
    );

    mpt_column u_column_3 (
        .clk             (clk),
        .rst_n           (column_rst_n[3]),
        .scan_en         (scan_en),
        .north_upd_valid (upd_valid[3]),
        .north_upd_ready (upd_ready[3]),
        .north_upd_atom  (upd_atom[23:18]),
        .north_upd_sum   (upd_sum[719:540]),
        .south_upd_valid (upd_valid[7]),
        .south_upd_ready (upd_ready[7]),
        .south_upd_atom  (upd_atom[47:42]),
        .south_upd_sum   (upd_sum[1439:1260]),
        .read_valid      (read_valid[3]),
        .read_ready      (read_ready[3]),
        .read_tile       (read_tile[3]),
        .read_atom       (read_atom[23:18]),
        .sum_valid       (sum_valid[3]),
        .sum_tile        (sum_tile[3]),
        .sum_atom        (sum_atom[23:18]),
        .north_nu_sum    (nu_sum[719:540]),
        .south_nu_sum    (nu_sum[1439:1260]),
        .sweep           (column_sweep[3]),
        .idle            (column_idle[3])
    );

    // =======================================================================
    // Tile clock gates
    // =======================================================================

    // A term taken from a tile input would open the gate one edge late and
    // lose a weight write. Every term is therefore a clk register, or a
    // decode of one, a stage ahead of the tile input that it covers. Reads
    // and STATUS or RADIAL_TABLE writes reach no tile and open no gate. The
    // registered core reset opens every gate at the edge at which the column
    // reset falls, one edge before the tiles sample it.
    wire weights_access = access & access_write
                        & (access_address[11:7] == 5'b01000) & (access_address[6:5] != 2'b11);
    wire command_access = access & access_write
                        & (access_address == 12'h000) & (access_data[2:0] != 3'd0);
    wire tiles_open     = ~core_rst_n | weights_access | command_access
                        | command_valid | busy;

    // Enable flops and hold counters, one copy per tile and each kept, so
    // that every copy can be placed beside its gate. The enable drives the
    // gate with no logic between.
    reg [7:0] tile_clock_on;

    genvar gate_tile;
    generate
        for (gate_tile = 0; gate_tile < 8; gate_tile = gate_tile + 1) begin : g_tile_clock
            wire open = tiles_open | ~column_rst_n[gate_tile % 4]
                      | weight_write[gate_tile] | tile_busy[gate_tile];

            reg [3:0] hold;

            (* keep *)
            always @(posedge clk) begin
                tile_clock_on[gate_tile] <= open | (hold != 4'd0);
                if (open)
                    hold <= 4'd8;
                else if (hold != 4'd0)
                    hold <= hold - 4'd1;
            end
        end
    endgenerate

    // Gates at the tile clock pins
    wire [7:0] tile_clk;

    mpt_clock_gate u_tile_gate_0 (
        .clk       (clk),
        .enable    (tile_clock_on[0]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[0])
    );

    mpt_clock_gate u_tile_gate_1 (
        .clk       (clk),
        .enable    (tile_clock_on[1]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[1])
    );

    mpt_clock_gate u_tile_gate_2 (
        .clk       (clk),
        .enable    (tile_clock_on[2]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[2])
    );

    mpt_clock_gate u_tile_gate_3 (
        .clk       (clk),
        .enable    (tile_clock_on[3]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[3])
    );

    mpt_clock_gate u_tile_gate_4 (
        .clk       (clk),
        .enable    (tile_clock_on[4]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[4])
    );

    mpt_clock_gate u_tile_gate_5 (
        .clk       (clk),
        .enable    (tile_clock_on[5]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[5])
    );

    mpt_clock_gate u_tile_gate_6 (
        .clk       (clk),
        .enable    (tile_clock_on[6]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[6])
    );

    mpt_clock_gate u_tile_gate_7 (
        .clk       (clk),
        .enable    (tile_clock_on[7]),
        .scan_en   (scan_en),
        .gated_clk (tile_clk[7])
    );

    // =======================================================================
    // Tiles
    // =======================================================================

    mpt_tile u_tile_0 (
        .clk          (tile_clk[0]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0]),
        .op_valid     (op_valid[0]),
        .op_kind      (op_kind[1:0]),
        .op_last      (op_last[0]),
        .op_first     (op_first[5:0]),
        .op_second    (op_second[5:0]),
        .op_basis     (op_basis[127:0]),
        .op_tensor_a  (op_tensor_a[143:0]),
        .op_tensor_b  (op_tensor_b[143:0]),
        .nu_valid     (nu_valid[0]),
        .nu_ready     (nu_ready[0]),
        .nu_embedding (nu_embedding[0]),
        .nu_atom      (nu_atom[5:0]),
        .nu_sum       (nu_sum[179:0]),
        .nu_tensor    (op_tensor_b[143:0]),
        .wt_write     (weight_write[0]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[0]),
        .upd_ready    (upd_ready[0]),
        .upd_atom     (upd_atom[5:0]),
        .upd_sum      (upd_sum[179:0]),
        .res_valid    (res_valid[0]),
        .res_atom     (),
        .res_tensor   (res_tensor[143:0]),
        .busy         (tile_busy[0])
    );

    mpt_tile u_tile_1 (
        .clk          (tile_clk[1]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8]),
        .op_valid     (op_valid[1]),
        .op_kind      (op_kind[3:2]),
        .op_last      (op_last[1]),
        .op_first     (op_first[11:6]),
        .op_second    (op_second[11:6]),
        .op_basis     (op_basis[255:128]),
        .op_tensor_a  (op_tensor_a[287:144]),
        .op_tensor_b  (op_tensor_b[287:144]),
        .nu_valid     (nu_valid[1]),
        .nu_ready     (nu_ready[1]),
        .nu_embedding (nu_embedding[1]),
        .nu_atom      (nu_atom[11:6]),
        .nu_sum       (nu_sum[359:180]),
        .nu_tensor    (op_tensor_b[287:144]),
        .wt_write     (weight_write[1]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[1]),
        .upd_ready    (upd_ready[1]),
        .upd_atom     (upd_atom[11:6]),
        .upd_sum      (upd_sum[359:180]),
        .res_valid    (res_valid[1]),
        .res_atom     (),
        .res_tensor   (res_tensor[287:144]),
        .busy         (tile_busy[1])
    );

    mpt_tile u_tile_2 (
        .clk          (tile_clk[2]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16]),
        .op_valid     (op_valid[2]),
        .op_kind      (op_kind[5:4]),
        .op_last      (op_last[2]),
        .op_first     (op_first[17:12]),
        .op_second    (op_second[17:12]),
        .op_basis     (op_basis[383:256]),
        .op_tensor_a  (op_tensor_a[431:288]),
        .op_tensor_b  (op_tensor_b[431:288]),
        .nu_valid     (nu_valid[2]),
        .nu_ready     (nu_ready[2]),
        .nu_embedding (nu_embedding[2]),
        .nu_atom      (nu_atom[17:12]),
        .nu_sum       (nu_sum[539:360]),
        .nu_tensor    (op_tensor_b[431:288]),
        .wt_write     (weight_write[2]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[2]),
        .upd_ready    (upd_ready[2]),
        .upd_atom     (upd_atom[17:12]),
        .upd_sum      (upd_sum[539:360]),
        .res_valid    (res_valid[2]),
        .res_atom     (),
        .res_tensor   (res_tensor[431:288]),
        .busy         (tile_busy[2])
    );

    mpt_tile u_tile_3 (
        .clk          (tile_clk[3]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24]),
        .op_valid     (op_valid[3]),
        .op_kind      (op_kind[7:6]),
        .op_last      (op_last[3]),
        .op_first     (op_first[23:18]),
        .op_second    (op_second[23:18]),
        .op_basis     (op_basis[511:384]),
        .op_tensor_a  (op_tensor_a[575:432]),
        .op_tensor_b  (op_tensor_b[575:432]),
        .nu_valid     (nu_valid[3]),
        .nu_ready     (nu_ready[3]),
        .nu_embedding (nu_embedding[3]),
        .nu_atom      (nu_atom[23:18]),
        .nu_sum       (nu_sum[719:540]),
        .nu_tensor    (op_tensor_b[575:432]),
        .wt_write     (weight_write[3]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[3]),
        .upd_ready    (upd_ready[3]),
        .upd_atom     (upd_atom[23:18]),
        .upd_sum      (upd_sum[719:540]),
        .res_valid    (res_valid[3]),
        .res_atom     (),
        .res_tensor   (res_tensor[575:432]),
        .busy         (tile_busy[3])
    );

    mpt_tile u_tile_4 (
        .clk          (tile_clk[4]),
        .rst_n        (column_rst_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[39:32]),
        .scan_out     (scan_out[39:32]),
        .op_valid     (op_valid[0]),
        .op_kind      (op_kind[1:0]),
        .op_last      (op_last[0]),
        .op_first     (op_first[5:0]),
        .op_second    (op_second[5:0]),
        .op_basis     (op_basis[127:0]),
        .op_tensor_a  (op_tensor_a[719:576]),
        .op_tensor_b  (op_tensor_b[719:576]),
        .nu_valid     (nu_valid[4]),
        .nu_ready     (nu_ready[4]),
        .nu_embedding (nu_embedding[0]),
        .nu_atom      (nu_atom[5:0]),
        .nu_sum       (nu_sum[899:720]),
        .nu_tensor    (op_tensor_b[719:576]),
        .wt_write     (weight_write[4]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[4]),
        .upd_ready    (upd_ready[4]),
        .upd_atom     (upd_atom[29:24]),
        .upd_sum      (upd_sum[899:720]),
        .res_valid    (res_valid[4]),
        .res_atom     (),
        .res_tensor   (res_tensor[719:576]),
        .busy         (tile_busy[4])
    );

    mpt_tile u_tile_5 (
        .clk          (tile_clk[5]),
        .rst_n        (column_rst_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[47:40]),
        .scan_out     (scan_out[47:40]),
        .op_valid     (op_valid[1]),
        .op_kind      (op_kind[3:2]),
        .op_last      (op_last[1]),
        .op_first     (op_first[11:6]),
        .op_second    (op_second[11:6]),
        .op_basis     (op_basis[255:128]),
        .op_tensor_a  (op_tensor_a[863:720]),
        .op_tensor_b  (op_tensor_b[863:720]),
        .nu_valid     (nu_valid[5]),
        .nu_ready     (nu_ready[5]),
        .nu_embedding (nu_embedding[1]),
        .nu_atom      (nu_atom[11:6]),
        .nu_sum       (nu_sum[1079:900]),
        .nu_tensor    (op_tensor_b[863:720]),
        .wt_write     (weight_write[5]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[5]),
        .upd_ready    (upd_ready[5]),
        .upd_atom     (upd_atom[35:30]),
        .upd_sum      (upd_sum[1079:900]),
        .res_valid    (res_valid[5]),
        .res_atom     (),
        .res_tensor   (res_tensor[863:720]),
        .busy         (tile_busy[5])
    );

    mpt_tile u_tile_6 (
        .clk          (tile_clk[6]),
        .rst_n        (column_rst_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[55:48]),
        .scan_out     (scan_out[55:48]),
        .op_valid     (op_valid[2]),
        .op_kind      (op_kind[5:4]),
        .op_last      (op_last[2]),
        .op_first     (op_first[17:12]),
        .op_second    (op_second[17:12]),
        .op_basis     (op_basis[383:256]),
        .op_tensor_a  (op_tensor_a[1007:864]),
        .op_tensor_b  (op_tensor_b[1007:864]),
        .nu_valid     (nu_valid[6]),
        .nu_ready     (nu_ready[6]),
        .nu_embedding (nu_embedding[2]),
        .nu_atom      (nu_atom[17:12]),
        .nu_sum       (nu_sum[1259:1080]),
        .nu_tensor    (op_tensor_b[1007:864]),
        .wt_write     (weight_write[6]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[6]),
        .upd_ready    (upd_ready[6]),
        .upd_atom     (upd_atom[41:36]),
        .upd_sum      (upd_sum[1259:1080]),
        .res_valid    (res_valid[6]),
        .res_atom     (),
        .res_tensor   (res_tensor[1007:864]),
        .busy         (tile_busy[6])
    );

    mpt_tile u_tile_7 (
        .clk          (tile_clk[7]),
        .rst_n        (column_rst_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[63:56]),
        .scan_out     (scan_out[63:56]),
        .op_valid     (op_valid[3]),
        .op_kind      (op_kind[7:6]),
        .op_last      (op_last[3]),
        .op_first     (op_first[23:18]),
        .op_second    (op_second[23:18]),
        .op_basis     (op_basis[511:384]),
        .op_tensor_a  (op_tensor_a[1151:1008]),
        .op_tensor_b  (op_tensor_b[1151:1008]),
        .nu_valid     (nu_valid[7]),
        .nu_ready     (nu_ready[7]),
        .nu_embedding (nu_embedding[3]),
        .nu_atom      (nu_atom[23:18]),
        .nu_sum       (nu_sum[1439:1260]),
        .nu_tensor    (op_tensor_b[1151:1008]),
        .wt_write     (weight_write[7]),
        .wt_index     (weight_index),
        .wt_data      (weight_data),
        .wt_swap      (weight_swap),
        .upd_valid    (upd_valid[7]),
        .upd_ready    (upd_ready[7]),
        .upd_atom     (upd_atom[47:42]),
        .upd_sum      (upd_sum[1439:1260]),
        .res_valid    (res_valid[7]),
        .res_atom     (),
        .res_tensor   (res_tensor[1151:1008]),
        .busy         (tile_busy[7])
    );

    // The flow stitches the top's own chains and drives these
    assign scan_out[72:64] = 9'd0;

endmodule
