// Jalap-FEC iterative-demapping repeat-accumulate decoder.
module jalap_fec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        prst_n,

    // SYMBOL INPUT
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic        sym_first,
    input  logic        sym_last,
    input  logic [15:0] sym_data,
    input  logic [17:0] sym_scale,

    // DECODED OUTPUT
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic        dec_last,
    output logic [7:0]  dec_data,

    // APB
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // RESETS
    logic rst_n_sync;
    logic prst_n_sync;

    reset_synchronizer clk_reset (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (rst_n_sync)
    );

    reset_synchronizer pclk_reset (
        .clk         (pclk),
        .reset_n_in  (prst_n),
        .test_mode   (test_mode),
        .reset_n_out (prst_n_sync)
    );

    // Scan chains are stitched by the flow, which drives these ports
    assign scan_out = '0;

    // REGISTER FILE AND CROSSINGS
    logic [2:0]  config_iterations;
    logic        config_hold;
    logic        config_committed;
    logic        status_decoding;
    logic [1:0]  status_buffer_held;
    logic [15:0] status_bursts;
    logic [15:0] status_cycles;
    logic [7:0]  status_restarts;
    logic [15:0] status_discards;

    register_block registers (
        .pclk               (pclk),
        .prst_n             (prst_n_sync),
        .apb_paddr          (apb_paddr),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .rst_n              (rst_n_sync),
        .config_iterations  (config_iterations),
        .config_hold        (config_hold),
        .config_committed   (config_committed),
        .status_decoding    (status_decoding),
        .status_buffer_held (status_buffer_held),
        .status_bursts      (status_bursts),
        .status_cycles      (status_cycles),
        .status_restarts    (status_restarts),
        .status_discards    (status_discards)
    );

    // MEMORY PORTS, UNIT SIDE
    logic [1:0]  sym_write_enable;
    logic [7:0]  sym_write_address;
    logic [31:0] sym_write_data;
    logic [3:0]  sym_write_mask;
    logic        sym_read_enable;
    logic [7:0]  sym_read_address;
    logic        sym_read_select;
    logic [31:0] sym_read_data;

    logic [1:0]  chn_write_enable;
    logic [7:0]  chn_write_address;
    logic [31:0] chn_write_data;
    logic        chn_read_enable;
    logic [7:0]  chn_read_address;
    logic [31:0] chn_read_data_0;
    logic [31:0] chn_read_data_1;

    logic        apr_write_enable;
    logic [7:0]  apr_write_address;
    logic [31:0] apr_write_data_0;
    logic [31:0] apr_write_data_1;
    logic        apr_read_enable;
    logic [7:0]  apr_read_address;
    logic        apr_read_select;
    logic [31:0] apr_read_data;

    logic        edge_write_enable;
    logic [8:0]  edge_write_row;
    logic [31:0] edge_write_data_0;
    logic [31:0] edge_write_data_1;
    logic        core_edge_read_enable;
    logic [8:0]  core_edge_read_row;
    logic [31:0] edge_read_data_0;
    logic [31:0] edge_read_data_1;

    logic [1:0]  output_edge_read_enable;
    logic [3:0]  output_edge_read_row;

    // INPUT UNIT
    logic        burst_waiting;
    logic        waiting_buffer;
    logic [9:0]  waiting_length;
    logic [17:0] waiting_scale;
    logic        burst_take;
    logic        buffer_release;
    logic        release_buffer;

    input_unit symbol_input (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .sym_valid         (sym_valid),
        .sym_ready         (sym_ready),
        .sym_first         (sym_first),
        .sym_last          (sym_last),
        .sym_data          (sym_data),
        .sym_scale         (sym_scale),
        .write_enable      (sym_write_enable),
        .write_address     (sym_write_address),
        .write_data        (sym_write_data),
        .write_mask        (sym_write_mask),
        .burst_waiting     (burst_waiting),
        .waiting_buffer    (waiting_buffer),
        .waiting_length    (waiting_length),
        .waiting_scale     (waiting_scale),
        .burst_take        (burst_take),
        .buffer_release    (buffer_release),
        .release_buffer    (release_buffer),
        .buffer_held       (status_buffer_held),
        .restart_count     (status_restarts),
        .discard_count     (status_discards)
    );

    // PASS SEQUENCER
    logic        d_start;
    logic        d_first_iteration;
    logic        d_buffer;
    logic [9:0]  d_length;
    logic [17:0] d_scale;
    logic        d_parity_permit;
    logic        d_info_done;
    logic        d_done;
    logic        d_symbols_done;
    logic        v_start;
    logic        v_first_iteration;
    logic        c_start;
    logic        decision_start;
    logic        v_done;
    logic        c_read_done;
    logic        c_done;
    logic        decision_channel_done;
    logic        decision_done;
    logic        output_start;
    logic        output_reading;
    logic        output_last_beat;

    pass_sequencer sequencer (
        .clk                   (clk),
        .rst_n                 (rst_n_sync),
        .config_iterations     (config_iterations),
        .config_hold           (config_hold),
        .config_committed      (config_committed),
        .burst_waiting         (burst_waiting),
        .waiting_buffer        (waiting_buffer),
        .waiting_length        (waiting_length),
        .waiting_scale         (waiting_scale),
        .burst_take            (burst_take),
        .buffer_release        (buffer_release),
        .release_buffer        (release_buffer),
        .d_start               (d_start),
        .d_first_iteration     (d_first_iteration),
        .d_buffer              (d_buffer),
        .d_length              (d_length),
        .d_scale               (d_scale),
        .d_parity_permit       (d_parity_permit),
        .d_info_done           (d_info_done),
        .d_done                (d_done),
        .d_symbols_done        (d_symbols_done),
        .v_start               (v_start),
        .v_first_iteration     (v_first_iteration),
        .c_start               (c_start),
        .decision_start        (decision_start),
        .v_done                (v_done),
        .c_read_done           (c_read_done),
        .c_done                (c_done),
        .decision_channel_done (decision_channel_done),
        .decision_done         (decision_done),
        .output_start          (output_start),
        .output_reading        (output_reading),
        .output_last_beat      (output_last_beat),
        .status_decoding       (status_decoding),
        .status_bursts         (status_bursts),
        .status_cycles         (status_cycles)
    );

    // DEMAPPER
    demapper demap (
        .clk                (clk),
        .rst_n              (rst_n_sync),
        .scan_en            (scan_en),
        .start              (d_start),
        .first_iteration    (d_first_iteration),
        .buffer             (d_buffer),
        .length             (d_length),
        .scale              (d_scale),
        .parity_permit      (d_parity_permit),
        .info_done          (d_info_done),
        .done               (d_done),
        .symbols_done       (d_symbols_done),
        .sym_read_enable    (sym_read_enable),
        .sym_read_address   (sym_read_address),
        .sym_read_select    (sym_read_select),
        .sym_read_data      (sym_read_data),
        .apr_read_enable    (apr_read_enable),
        .apr_read_address   (apr_read_address),
        .apr_read_select    (apr_read_select),
        .apr_read_data      (apr_read_data),
        .chn_write_enable   (chn_write_enable),
        .chn_write_address  (chn_write_address),
        .chn_write_data     (chn_write_data)
    );

    // DECODER LANES, NETWORKS AND ADDRESS STREAMS
    decoder_core core (
        .clk                   (clk),
        .rst_n                 (rst_n_sync),
        .scan_en               (scan_en),
        .burst_start           (d_start & d_first_iteration),
        .v_start               (v_start),
        .first_iteration       (v_first_iteration),
        .c_start               (c_start),
        .decision_start        (decision_start),
        .v_done                (v_done),
        .c_read_done           (c_read_done),
        .c_done                (c_done),
        .decision_channel_done (decision_channel_done),
        .decision_done         (decision_done),
        .chn_read_enable       (chn_read_enable),
        .chn_read_address      (chn_read_address),
        .chn_read_data_0       (chn_read_data_0),
        .chn_read_data_1       (chn_read_data_1),
        .apr_write_enable      (apr_write_enable),
        .apr_write_address     (apr_write_address),
        .apr_write_data_0      (apr_write_data_0),
        .apr_write_data_1      (apr_write_data_1),
        .edge_write_enable     (edge_write_enable),
        .edge_write_row        (edge_write_row),
        .edge_write_data_0     (edge_write_data_0),
        .edge_write_data_1     (edge_write_data_1),
        .edge_read_enable      (core_edge_read_enable),
        .edge_read_row         (core_edge_read_row),
        .edge_read_data_0      (edge_read_data_0),
        .edge_read_data_1      (edge_read_data_1)
    );

    // OUTPUT UNIT
    output_unit decoded_output (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .start           (output_start),
        .reading         (output_reading),
        .last_beat       (output_last_beat),
        .read_enable     (output_edge_read_enable),
        .read_row        (output_edge_read_row),
        .read_data_0     (edge_read_data_0),
        .read_data_1     (edge_read_data_1),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_last        (dec_last),
        .dec_data        (dec_data)
    );

    // MEMORIES
    // The output reads the low edge macros only while the decoder leaves
    // the edge memory alone, so the read ports are shared by a plain mux
    logic [1:0]  edge_pair_read_enable;
    logic [8:0]  edge_pair_read_row;

    assign edge_pair_read_enable = output_reading ? output_edge_read_enable : {2{core_edge_read_enable}};
    assign edge_pair_read_row = output_reading ? {5'd0, output_edge_read_row} : core_edge_read_row;

    // Rows 256 to 383 of each edge bank live in its high macro
    logic [1:0] edge0_write_enable;
    logic [1:0] edge1_write_enable;

    assign edge0_write_enable = edge_write_enable ? {edge_write_row[8], ~edge_write_row[8]} : 2'b00;
    assign edge1_write_enable = edge_write_enable ? {edge_write_row[8], ~edge_write_row[8]} : 2'b00;

    // SYM PAIR
    logic         sym_macro_write_enable_0;
    logic         sym_macro_write_enable_1;
    logic [7:0]   sym_macro_write_address;
    logic [31:0]  sym_macro_write_data_0;
    logic [31:0]  sym_macro_write_data_1;
    logic [3:0]   sym_macro_write_mask;
    logic         sym_macro_read_enable_0;
    logic         sym_macro_read_enable_1;
    logic [7:0]   sym_macro_read_address;
    logic [31:0]  sym_macro_read_data_0;
    logic [31:0]  sym_macro_read_data_1;
    logic [31:0]  sym_unused_data;

    sram_pair #(.SPLIT(1'b0)) sym_pair (
        .clk                  (clk),
        .write_enable         (sym_write_enable),
        .write_address        (sym_write_address),
        .write_data_0         (sym_write_data),
        .write_data_1         (sym_write_data),
        .write_mask           (sym_write_mask),
        .read_enable          (sym_read_enable),
        .read_address         (sym_read_address),
        .read_select          (sym_read_select),
        .read_data_0          (sym_read_data),
        .read_data_1          (sym_unused_data),
        .macro_write_enable_0 (sym_macro_write_enable_0),
        .macro_write_enable_1 (sym_macro_write_enable_1),
        .macro_write_address  (sym_macro_write_address),
        .macro_write_data_0   (sym_macro_write_data_0),
        .macro_write_data_1   (sym_macro_write_data_1),
        .macro_write_mask     (sym_macro_write_mask),
        .macro_read_enable_0  (sym_macro_read_enable_0),
        .macro_read_enable_1  (sym_macro_read_enable_1),
        .macro_read_address   (sym_macro_read_address),
        .macro_read_data_0    (sym_macro_read_data_0),
        .macro_read_data_1    (sym_macro_read_data_1)
    );

    sram_macro sym_b0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (sym_macro_write_enable_0),
        .write_address (sym_macro_write_address),
        .write_data    (sym_macro_write_data_0),
        .write_mask    (sym_macro_write_mask),
        .read_enable   (sym_macro_read_enable_0),
        .read_address  (sym_macro_read_address),
        .read_data     (sym_macro_read_data_0)
    );

    sram_macro sym_b1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (sym_macro_write_enable_1),
        .write_address (sym_macro_write_address),
        .write_data    (sym_macro_write_data_1),
        .write_mask    (sym_macro_write_mask),
        .read_enable   (sym_macro_read_enable_1),
        .read_address  (sym_macro_read_address),
        .read_data     (sym_macro_read_data_1)
    );

    // CHN PAIR
    logic         chn_macro_write_enable_0;
    logic         chn_macro_write_enable_1;
    logic [7:0]   chn_macro_write_address;
    logic [31:0]  chn_macro_write_data_0;
    logic [31:0]  chn_macro_write_data_1;
    logic [3:0]   chn_macro_write_mask;
    logic         chn_macro_read_enable_0;
    logic         chn_macro_read_enable_1;
    logic [7:0]   chn_macro_read_address;
    logic [31:0]  chn_macro_read_data_0;
    logic [31:0]  chn_macro_read_data_1;

    sram_pair #(.SPLIT(1'b1)) chn_pair (
        .clk                  (clk),
        .write_enable         (chn_write_enable),
        .write_address        (chn_write_address),
        .write_data_0         (chn_write_data),
        .write_data_1         (chn_write_data),
        .write_mask           (4'b1111),
        .read_enable          (chn_read_enable),
        .read_address         (chn_read_address),
        .read_select          (1'b0),
        .read_data_0          (chn_read_data_0),
        .read_data_1          (chn_read_data_1),
        .macro_write_enable_0 (chn_macro_write_enable_0),
        .macro_write_enable_1 (chn_macro_write_enable_1),
        .macro_write_address  (chn_macro_write_address),
        .macro_write_data_0   (chn_macro_write_data_0),
        .macro_write_data_1   (chn_macro_write_data_1),
        .macro_write_mask     (chn_macro_write_mask),
        .macro_read_enable_0  (chn_macro_read_enable_0),
        .macro_read_enable_1  (chn_macro_read_enable_1),
        .macro_read_address   (chn_macro_read_address),
        .macro_read_data_0    (chn_macro_read_data_0),
        .macro_read_data_1    (chn_macro_read_data_1)
    );

    sram_macro chn_g0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (chn_macro_write_enable_0),
        .write_address (chn_macro_write_address),
        .write_data    (chn_macro_write_data_0),
        .write_mask    (chn_macro_write_mask),
        .read_enable   (chn_macro_read_enable_0),
        .read_address  (chn_macro_read_address),
        .read_data     (chn_macro_read_data_0)
    );

    sram_macro chn_g1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (chn_macro_write_enable_1),
        .write_address (chn_macro_write_address),
        .write_data    (chn_macro_write_data_1),
        .write_mask    (chn_macro_write_mask),
        .read_enable   (chn_macro_read_enable_1),
        .read_address  (chn_macro_read_address),
        .read_data     (chn_macro_read_data_1)
    );

    // APR PAIR
    logic         apr_macro_write_enable_0;
    logic         apr_macro_write_enable_1;
    logic [7:0]   apr_macro_write_address;
    logic [31:0]  apr_macro_write_data_0;
    logic [31:0]  apr_macro_write_data_1;
    logic [3:0]   apr_macro_write_mask;
    logic         apr_macro_read_enable_0;
    logic         apr_macro_read_enable_1;
    logic [7:0]   apr_macro_read_address;
    logic [31:0]  apr_macro_read_data_0;
    logic [31:0]  apr_macro_read_data_1;
    logic [31:0]  apr_unused_data;

    sram_pair #(.SPLIT(1'b0)) apr_pair (
        .clk                  (clk),
        .write_enable         ({2{apr_write_enable}}),
        .write_address        (apr_write_address),
        .write_data_0         (apr_write_data_0),
        .write_data_1         (apr_write_data_1),
        .write_mask           (4'b1111),
        .read_enable          (apr_read_enable),
        .read_address         (apr_read_address),
        .read_select          (apr_read_select),
        .read_data_0          (apr_read_data),
        .read_data_1          (apr_unused_data),
        .macro_write_enable_0 (apr_macro_write_enable_0),
        .macro_write_enable_1 (apr_macro_write_enable_1),
        .macro_write_address  (apr_macro_write_address),
        .macro_write_data_0   (apr_macro_write_data_0),
        .macro_write_data_1   (apr_macro_write_data_1),
        .macro_write_mask     (apr_macro_write_mask),
        .macro_read_enable_0  (apr_macro_read_enable_0),
        .macro_read_enable_1  (apr_macro_read_enable_1),
        .macro_read_address   (apr_macro_read_address),
        .macro_read_data_0    (apr_macro_read_data_0),
        .macro_read_data_1    (apr_macro_read_data_1)
    );

    sram_macro apr_g0 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (apr_macro_write_enable_0),
        .write_address (apr_macro_write_address),
        .write_data    (apr_macro_write_data_0),
        .write_mask    (apr_macro_write_mask),
        .read_enable   (apr_macro_read_enable_0),
        .read_address  (apr_macro_read_address),
        .read_data     (apr_macro_read_data_0)
    );

    sram_macro apr_g1 (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (apr_macro_write_enable_1),
        .write_address (apr_macro_write_address),
        .write_data    (apr_macro_write_data_1),
        .write_mask    (apr_macro_write_mask),
        .read_enable   (apr_macro_read_enable_1),
        .read_address  (apr_macro_read_address),
        .read_data     (apr_macro_read_data_1)
    );

    // EDG0 PAIR
    logic         edg0_macro_write_enable_0;
    logic         edg0_macro_write_enable_1;
    logic [7:0]   edg0_macro_write_address;
    logic [31:0]  edg0_macro_write_data_0;
    logic [31:0]  edg0_macro_write_data_1;
    logic [3:0]   edg0_macro_write_mask;
    logic         edg0_macro_read_enable_0;
    logic         edg0_macro_read_enable_1;
    logic [7:0]   edg0_macro_read_address;
    logic [31:0]  edg0_macro_read_data_0;
    logic [31:0]  edg0_macro_read_data_1;
    logic [31:0]  edg0_unused_data;

    sram_pair #(.SPLIT(1'b0)) edg0_pair (
        .clk                  (clk),
        .write_enable         (edge0_write_enable),
        .write_address        (edge_write_row[7:0]),
        .write_data_0         (edge_write_data_0),
        .write_data_1         (edge_write_data_0),
        .write_mask           (4'b1111),
        .read_enable          (edge_pair_read_enable[0]),
        .read_address         (edge_pair_read_row[7:0]),
        .read_select          (edge_pair_read_row[8]),
        .read_data_0          (edge_read_data_0),
        .read_data_1          (edg0_unused_data),
        .macro_write_enable_0 (edg0_macro_write_enable_0),
        .macro_write_enable_1 (edg0_macro_write_enable_1),
        .macro_write_address  (edg0_macro_write_address),
        .macro_write_data_0   (edg0_macro_write_data_0),
        .macro_write_data_1   (edg0_macro_write_data_1),
        .macro_write_mask     (edg0_macro_write_mask),
        .macro_read_enable_0  (edg0_macro_read_enable_0),
        .macro_read_enable_1  (edg0_macro_read_enable_1),
        .macro_read_address   (edg0_macro_read_address),
        .macro_read_data_0    (edg0_macro_read_data_0),
        .macro_read_data_1    (edg0_macro_read_data_1)
    );

    sram_macro edg0_lo (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (edg0_macro_write_enable_0),
        .write_address (edg0_macro_write_address),
        .write_data    (edg0_macro_write_data_0),
        .write_mask    (edg0_macro_write_mask),
        .read_enable   (edg0_macro_read_enable_0),
        .read_address  (edg0_macro_read_address),
        .read_data     (edg0_macro_read_data_0)
    );

    sram_macro edg0_hi (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (edg0_macro_write_enable_1),
        .write_address (edg0_macro_write_address),
        .write_data    (edg0_macro_write_data_1),
        .write_mask    (edg0_macro_write_mask),
        .read_enable   (edg0_macro_read_enable_1),
        .read_address  (edg0_macro_read_address),
        .read_data     (edg0_macro_read_data_1)
    );

    // EDG1 PAIR
    logic         edg1_macro_write_enable_0;
    logic         edg1_macro_write_enable_1;
    logic [7:0]   edg1_macro_write_address;
    logic [31:0]  edg1_macro_write_data_0;
    logic [31:0]  edg1_macro_write_data_1;
    logic [3:0]   edg1_macro_write_mask;
    logic         edg1_macro_read_enable_0;
    logic         edg1_macro_read_enable_1;
    logic [7:0]   edg1_macro_read_address;
    logic [31:0]  edg1_macro_read_data_0;
    logic [31:0]  edg1_macro_read_data_1;
    logic [31:0]  edg1_unused_data;

    sram_pair #(.SPLIT(1'b0)) edg1_pair (
        .clk                  (clk),
        .write_enable         (edge1_write_enable),
        .write_address        (edge_write_row[7:0]),
        .write_data_0         (edge_write_data_1),
        .write_data_1         (edge_write_data_1),
        .write_mask           (4'b1111),
        .read_enable          (edge_pair_read_enable[1]),
        .read_address         (edge_pair_read_row[7:0]),
        .read_select          (edge_pair_read_row[8]),
        .read_data_0          (edge_read_data_1),
        .read_data_1          (edg1_unused_data),
        .macro_write_enable_0 (edg1_macro_write_enable_0),
        .macro_write_enable_1 (edg1_macro_write_enable_1),
        .macro_write_address  (edg1_macro_write_address),
        .macro_write_data_0   (edg1_macro_write_data_0),
        .macro_write_data_1   (edg1_macro_write_data_1),
        .macro_write_mask     (edg1_macro_write_mask),
        .macro_read_enable_0  (edg1_macro_read_enable_0),
        .macro_read_enable_1  (edg1_macro_read_enable_1),
        .macro_read_address   (edg1_macro_read_address),
        .macro_read_data_0    (edg1_macro_read_data_0),
        .macro_read_data_1    (edg1_macro_read_data_1)
    );

    sram_macro edg1_lo (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (edg1_macro_write_enable_0),
        .write_address (edg1_macro_write_address),
        .write_data    (edg1_macro_write_data_0),
        .write_mask    (edg1_macro_write_mask),
        .read_enable   (edg1_macro_read_enable_0),
        .read_address  (edg1_macro_read_address),
        .read_data     (edg1_macro_read_data_0)
    );

    sram_macro edg1_hi (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_enable  (edg1_macro_write_enable_1),
        .write_address (edg1_macro_write_address),
        .write_data    (edg1_macro_write_data_1),
        .write_mask    (edg1_macro_write_mask),
        .read_enable   (edg1_macro_read_enable_1),
        .read_address  (edg1_macro_read_address),
        .read_data     (edg1_macro_read_data_1)
    );

endmodule
