// STS channel estimator macro
module sts_che #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [23:0] sample_i,
  input  logic [23:0] sample_q,
  input  logic        west_polarity,
  input  logic        west_pulse,
  input  logic        west_segment_sync,
  input  logic        west_packet_sync,
  output logic        east_polarity,
  output logic        east_pulse,
  output logic        east_segment_sync,
  output logic        east_packet_sync,
  output logic [31:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        bist_en,
  input  logic [2:0]  bist_select,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask,
  output logic [63:0] bist_rdata
);

  // Scan chains are stitched in the layout, so the ports stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out = 8'd0;

  // Resets. The assertions use the compute reset as their disable, which
  // lint takes for a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic compute_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic register_rst_n;

  che_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (compute_rst_n)
  );

  che_reset_sync u_reg_clk_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // Pass-through and input stage
  logic [1:0]  row_position;
  logic [23:0] aligned_i;
  logic [23:0] aligned_q;

  che_passthrough u_passthrough (
    .clk               (clk),
    .west_polarity     (west_polarity),
    .west_pulse        (west_pulse),
    .west_segment_sync (west_segment_sync),
    .west_packet_sync  (west_packet_sync),
    .east_polarity     (east_polarity),
    .east_pulse        (east_pulse),
    .east_segment_sync (east_segment_sync),
    .east_packet_sync  (east_packet_sync)
  );

  che_input u_input (
    .clk          (clk),
    .row_position (row_position),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .aligned_i    (aligned_i),
    .aligned_q    (aligned_q)
  );

  // Correlator and dump bank
  logic                  packet_accept_next;
  logic                  slot_next;
  logic                  segment_accept_next;
  logic                  segment_cancel_next;
  logic                  segment_busy_next;
  logic                  dump;
  logic [LAGS-1:0][11:0] lag_i;
  logic [LAGS-1:0][11:0] lag_q;
  logic [4:0]            dump_pair;
  logic [47:0]           dump_data;
  logic                  tracking_busy;

  che_correlator #(.LAGS(LAGS)) u_correlator (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .scan_en             (scan_en),
    .sample_i            (aligned_i),
    .sample_q            (aligned_q),
    .west_polarity       (west_polarity),
    .west_pulse          (west_pulse),
    .packet_accept_next  (packet_accept_next),
    .slot_next           (slot_next),
    .segment_accept_next (segment_accept_next),
    .segment_cancel_next (segment_cancel_next),
    .segment_busy_next   (segment_busy_next),
    .dump                (dump),
    .lag_i               (lag_i),
    .lag_q               (lag_q)
  );

  che_dump #(.LAGS(LAGS)) u_dump (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .scan_en       (scan_en),
    .capture       (dump),
    .lag_i         (lag_i),
    .lag_q         (lag_q),
    .tracking_busy (tracking_busy),
    .dump_pair     (dump_pair),
    .dump_data     (dump_data)
  );

  // Registers
  logic        control_enable;
  logic [6:0]  segments_config;
  logic [15:0] threshold1_config;
  logic [15:0] threshold2_config;
  logic [15:0] threshold3_config;
  logic [3:0]  k1_config;
  logic [3:0]  k2_config;
  logic        packet_active;
  logic        integrity_active;
  logic        bist_active;
  logic [1:0]  slot_full;
  logic [7:0]  next_packet;
  logic        ignored_segment;
  logic        excess_segment;
  logic        lost_result;
  logic        dropped_packet;
  logic        segment_done;
  logic [7:0]  latency;

  che_registers u_registers (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .control_enable   (control_enable),
    .row_position     (row_position),
    .segments         (segments_config),
    .threshold1       (threshold1_config),
    .threshold2       (threshold2_config),
    .threshold3       (threshold3_config),
    .k1               (k1_config),
    .k2               (k2_config),
    .packet_active    (packet_active),
    .integrity_active (integrity_active),
    .bist_active      (bist_active),
    .slot_full        (slot_full),
    .next_packet      (next_packet),
    .ignored_segment  (ignored_segment),
    .excess_segment   (excess_segment),
    .lost_result      (lost_result),
    .dropped_packet   (dropped_packet),
    .segment_done     (segment_done),
    .latency          (latency)
  );

  // Packet control
  logic        bist_start;
  logic        bist_active_next;
  logic        packet_start;
  logic [3:0]  k1;
  logic [3:0]  k2;
  logic [15:0] threshold1;
  logic [15:0] threshold2;
  logic [15:0] threshold3;
  logic        segment_start;
  logic [5:0]  segment;
  logic        segment_last;
  logic        slot;
  logic        abort;
  logic        integrity_start;
  logic [6:0]  integrity_segments;
  logic        integrity_done;
  logic [6:0]  integrity_checked;
  logic        claim;
  logic        claim_slot;
  logic        claim_lost;
  logic        release_frame;
  logic        release_slot;
  logic [7:0]  release_packet;
  logic [6:0]  release_segments;
  logic [6:0]  release_checked;
  logic        discard;
  logic        discard_slot;

  che_control u_control (
    .clk                 (clk),
    .rst_n               (compute_rst_n),
    .west_packet_sync    (west_packet_sync),
    .west_segment_sync   (west_segment_sync),
    .segment_sync        (east_segment_sync),
    .control_enable      (control_enable),
    .segments_config     (segments_config),
    .threshold1_config   (threshold1_config),
    .threshold2_config   (threshold2_config),
    .threshold3_config   (threshold3_config),
    .k1_config           (k1_config),
    .k2_config           (k2_config),
    .bist_start          (bist_start),
    .bist_active         (bist_active),
    .bist_active_next    (bist_active_next),
    .packet_accept_next  (packet_accept_next),
    .slot_next           (slot_next),
    .segment_accept_next (segment_accept_next),
    .segment_cancel_next (segment_cancel_next),
    .segment_busy_next   (segment_busy_next),
    .dump                (dump),
    .packet_start        (packet_start),
    .k1                  (k1),
    .k2                  (k2),
    .threshold1          (threshold1),
    .threshold2          (threshold2),
    .threshold3          (threshold3),
    .segment_start       (segment_start),
    .segment             (segment),
    .segment_last        (segment_last),
    .slot                (slot),
    .abort               (abort),
    .segment_done        (segment_done),
    .integrity_start     (integrity_start),
    .integrity_segments  (integrity_segments),
    .integrity_done      (integrity_done),
    .integrity_checked   (integrity_checked),
    .claim               (claim),
    .claim_slot          (claim_slot),
    .claim_lost          (claim_lost),
    .release_frame       (release_frame),
    .release_slot        (release_slot),
    .release_packet      (release_packet),
    .release_segments    (release_segments),
    .release_checked     (release_checked),
    .discard             (discard),
    .discard_slot        (discard_slot),
    .packet_active       (packet_active),
    .integrity_active    (integrity_active),
    .next_packet         (next_packet),
    .ignored_segment     (ignored_segment),
    .excess_segment      (excess_segment),
    .lost_result         (lost_result),
    .dropped_packet      (dropped_packet)
  );

  // Tracking and integrity
  logic             combined_read;
  logic [7:0]       combined_read_addr;
  logic [1:0][31:0] combined_read_data_a;
  logic [1:0]       combined_write;
  logic [7:0]       combined_write_addr;
  logic [31:0]      combined_write_data0;
  logic [31:0]      combined_write_data1;
  logic [3:0]       segment_enable;
  logic             segment_write;
  logic [8:0]       segment_addr;
  logic [63:0]      segment_write_data;
  logic [3:0][63:0] segment_read_data;

  che_tracking #(.LAGS(LAGS)) u_tracking (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .packet_start         (packet_start),
    .k1                   (k1),
    .k2                   (k2),
    .threshold1           (threshold1),
    .threshold2           (threshold2),
    .threshold3           (threshold3),
    .segment_start        (segment_start),
    .segment              (segment),
    .segment_last         (segment_last),
    .slot                 (slot),
    .abort                (abort),
    .segment_done         (segment_done),
    .latency              (latency),
    .busy                 (tracking_busy),
    .integrity_start      (integrity_start),
    .integrity_segments   (integrity_segments),
    .integrity_done       (integrity_done),
    .integrity_checked    (integrity_checked),
    .dump_pair            (dump_pair),
    .dump_data            (dump_data),
    .combined_read        (combined_read),
    .combined_read_addr   (combined_read_addr),
    .combined_read_data0  (combined_read_data_a[0]),
    .combined_read_data1  (combined_read_data_a[1]),
    .combined_write       (combined_write),
    .combined_write_addr  (combined_write_addr),
    .combined_write_data0 (combined_write_data0),
    .combined_write_data1 (combined_write_data1),
    .segment_enable       (segment_enable),
    .segment_write        (segment_write),
    .segment_addr         (segment_addr),
    .segment_write_data   (segment_write_data),
    .segment_read_data0   (segment_read_data[0]),
    .segment_read_data1   (segment_read_data[1]),
    .segment_read_data2   (segment_read_data[2]),
    .segment_read_data3   (segment_read_data[3])
  );

  // Readout
  logic [1:0]       readout_read;
  logic [7:0]       readout_addr;
  logic [1:0][31:0] combined_read_data_b;

  che_readout #(.LAGS(LAGS)) u_readout (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .scan_en          (scan_en),
    .claim            (claim),
    .claim_slot       (claim_slot),
    .claim_lost       (claim_lost),
    .release_frame    (release_frame),
    .release_slot     (release_slot),
    .release_packet   (release_packet),
    .release_segments (release_segments),
    .release_checked  (release_checked),
    .discard          (discard),
    .discard_slot     (discard_slot),
    .bist_start       (bist_start),
    .bist_active      (bist_active),
    .slot_full        (slot_full),
    .read_enable      (readout_read),
    .read_addr        (readout_addr),
    .combined_write   (combined_write),
    .read_data0       (combined_read_data_b[0]),
    .read_data1       (combined_read_data_b[1]),
    .readout_data     (readout_data),
    .readout_valid    (readout_valid),
    .readout_last     (readout_last),
    .readout_ready    (readout_ready)
  );

  // BIST port
  logic        sram_bist_enable;
  logic        sram_quiet;
  logic [7:0]  sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [8:0]  sram_bist_addr;
  logic [63:0] sram_bist_wdata;
  logic [63:0] sram_bist_mask;

  che_bist u_bist (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .bist_en              (bist_en),
    .bist_select          (bist_select),
    .bist_addr            (bist_addr),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_wdata           (bist_wdata),
    .bist_mask            (bist_mask),
    .bist_rdata           (bist_rdata),
    .bist_start           (bist_start),
    .bist_active          (bist_active),
    .bist_active_next     (bist_active_next),
    .sram_bist_enable     (sram_bist_enable),
    .sram_quiet           (sram_quiet),
    .sram_bist_men        (sram_bist_men),
    .sram_bist_wen        (sram_bist_wen),
    .sram_bist_ren        (sram_bist_ren),
    .sram_bist_addr       (sram_bist_addr),
    .sram_bist_wdata      (sram_bist_wdata),
    .sram_bist_mask       (sram_bist_mask),
    .segment_read_data    (segment_read_data),
    .combined_read_data_a (combined_read_data_a),
    .combined_read_data_b (combined_read_data_b)
  );

  // Segment SRAMs
  che_sram_segment u_segment_mem [3:0] (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .test_mode   (test_mode),
    .bist_quiet  (sram_quiet),
    .enable      (segment_enable),
    .write       (segment_write),
    .addr        (segment_addr),
    .write_data  (segment_write_data),
    .read_data   (segment_read_data),
    .bist_enable (sram_bist_enable),
    .bist_men    (sram_bist_men[3:0]),
    .bist_wen    (sram_bist_wen),
    .bist_ren    (sram_bist_ren),
    .bist_addr   (sram_bist_addr),
    .bist_wdata  (sram_bist_wdata),
    .bist_mask   (sram_bist_mask)
  );

  // Port B: a tracking or integrity write takes the port, and the readout's
  // read waits for a free cycle.
  logic [1:0]       port_b_enable;
  logic [1:0][7:0]  port_b_addr;
  logic [1:0][31:0] port_b_write_data;

  for (genvar m = 0; m < 2; m++) begin : g_port_b
    assign port_b_enable[m] = combined_write[m] || readout_read[m];
    assign port_b_addr[m] = combined_write[m] ? combined_write_addr : readout_addr;
  end

  assign port_b_write_data = {combined_write_data1, combined_write_data0};

  // Combined SRAMs
  che_sram_combined u_combined_mem [1:0] (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .test_mode    (test_mode),
    .bist_quiet   (sram_quiet),
    .a_read       (combined_read),
    .a_addr       (combined_read_addr),
    .a_read_data  (combined_read_data_a),
    .b_enable     (port_b_enable),
    .b_write      (combined_write),
    .b_addr       (port_b_addr),
    .b_write_data (port_b_write_data),
    .b_read_data  (combined_read_data_b),
    .bist_enable  (sram_bist_enable),
    .bist_a_men   (sram_bist_men[5:4]),
    .bist_b_men   (sram_bist_men[7:6]),
    .bist_wen     (sram_bist_wen),
    .bist_ren     (sram_bist_ren),
    .bist_addr    (sram_bist_addr[7:0]),
    .bist_wdata   (sram_bist_wdata[31:0]),
    .bist_mask    (sram_bist_mask[31:0])
  );

endmodule
