// Padma-RRC core: clock control, resets, the object and packet FIFOs and the
// core pipeline between them.
module rrc_core #(
  parameter int LINKS = 48
) (
  input  logic        obj_clk,
  input  logic        obj_valid,
  input  logic [15:0] obj_data,
  input  logic        sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        core_clk,
  input  logic        req_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic        req_clk_out,
  output logic        req_valid,
  output logic        req_throttle,
  output logic [15:0] req_data,
  output logic        spi_miso,
  output logic [5:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 6'd0;

  // Core clock
  logic core_clk_occ;
  logic core_clk_gated;
  logic core_wake;

  occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk_out   (core_clk_occ)
  );

  clock_gate u_idle_gate_core (
    .clk         (core_clk_occ),
    .enable      (core_wake),
    .test_enable (test_mode),
    .gclk        (core_clk_gated)
  );

  // Request clock, forwarded from ahead of its idle gate
  logic req_clk_occ;
  logic req_clk_gated;
  logic req_wake;

  occ u_occ_req (
    .func_clk  (req_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .clk_out   (req_clk_occ)
  );

  clock_gate u_idle_gate_req (
    .clk         (req_clk_occ),
    .enable      (req_wake),
    .test_enable (test_mode),
    .gclk        (req_clk_gated)
  );

  assign req_clk_out = req_clk_occ;

  // Object and SPI clocks take scan_clk in both test modes
  logic obj_clk_mux;
  logic sclk_mux;

  clock_mux u_obj_clk_mux (
    .clk0    (obj_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (obj_clk_mux)
  );

  clock_mux u_sclk_mux (
    .clk0    (sclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (sclk_mux)
  );

  // Resets
  // The soft-reset bits sit on the scan chains, so test_mode keeps them
  // away from the domain resets while the tester holds rst_n high.
  logic soft_reset_obj;
  logic soft_reset_core;
  logic soft_reset_req;
  logic obj_reset_n_async;
  logic core_reset_n_async;
  logic req_reset_n_async;
  logic rst_n_obj;
  logic rst_n_core;
  logic rst_n_cfg;
  logic rst_n_req;

  assign obj_reset_n_async = rst_n && !(soft_reset_obj && !test_mode);
  assign core_reset_n_async = rst_n && !(soft_reset_core && !test_mode);
  assign req_reset_n_async = rst_n && !(soft_reset_req && !test_mode);

  reset_sync u_reset_sync_obj (
    .clk         (obj_clk_mux),
    .rst_n_async (obj_reset_n_async),
    .rst_n_out   (rst_n_obj)
  );

  reset_sync u_reset_sync_core (
    .clk         (core_clk_occ),
    .rst_n_async (core_reset_n_async),
    .rst_n_out   (rst_n_core)
  );

  reset_sync u_reset_sync_cfg (
    .clk         (core_clk_occ),
    .rst_n_async (rst_n),
    .rst_n_out   (rst_n_cfg)
  );

  reset_sync u_reset_sync_req (
    .clk         (req_clk_occ),
    .rst_n_async (req_reset_n_async),
    .rst_n_out   (rst_n_req)
  );

  // Object receiver and object FIFO
  logic        word_valid;
  logic [31:0] word;
  logic        framing_error;
  logic        object_rd_valid;
  logic [31:0] object_rd_data;
  logic        object_rd_ready;
  logic        object_empty;
  logic        object_fifo_busy;
  logic        fifo_dropped;
  logic        fifo_framing;

  obj_receiver u_obj_receiver (
    .clk           (obj_clk_mux),
    .rst_n         (rst_n_obj),
    .obj_valid     (obj_valid),
    .obj_data      (obj_data),
    .word_valid    (word_valid),
    .word          (word),
    .framing_error (framing_error)
  );

  obj_fifo u_obj_fifo (
    .wr_clk        (obj_clk_mux),
    .wr_rst_n      (rst_n_obj),
    .wr_valid      (word_valid),
    .wr_data       (word),
    .framing_error (framing_error),
    .dropped_pulse (),
    .rd_clk        (core_clk_gated),
    .rd_clk_free   (core_clk_occ),
    .rd_rst_n      (rst_n_core),
    .rd_ready      (object_rd_ready),
    .rd_valid      (object_rd_valid),
    .rd_data       (object_rd_data),
    .empty_core    (object_empty),
    .busy_core     (object_fifo_busy),
    .dropped_core  (fifo_dropped),
    .framing_core  (fifo_framing)
  );

  // SPI slave
  logic        spi_request_toggle;
  logic        spi_write;
  logic [15:0] spi_address;
  logic [15:0] spi_write_data;
  logic        spi_done_toggle;
  logic [15:0] spi_read_data;

  spi_slave u_spi_slave (
    .sclk        (sclk_mux),
    .cs_n        (spi_cs_n),
    .mosi        (spi_mosi),
    .rst_n       (rst_n),
    .miso        (spi_miso),
    .req_toggle  (spi_request_toggle),
    .req_write   (spi_write),
    .req_addr    (spi_address),
    .req_wdata   (spi_write_data),
    .done_toggle (spi_done_toggle),
    .rdata       (spi_read_data)
  );

  // Configuration
  logic         hard_reset_flag;
  logic [3:0]   merge_window;
  logic [7:0]   hold_time;
  logic [3:0]   depth;
  logic [59:0]  windows;
  logic [639:0] drain_times;
  logic         crossing_tick;
  logic         entry_request;
  logic         entry_write;
  logic         entry_bank;
  logic [7:0]   entry_region;
  logic [38:0]  entry_write_data;
  logic         entry_accept;
  logic         entry_read_valid;
  logic [38:0]  entry_read_data;
  logic         config_pending;
  logic         throttle_core;
  logic         clear_busy;
  logic         init_busy;
  logic         packet_empty;
  logic         object_dropped;
  logic         bad_header;
  logic [1:0]   ignored_count;
  logic         look_valid;
  logic [1:0]   write_count_inc;
  logic         packet_built;

  cfg_regs #(.LINKS(LINKS)) u_cfg_regs (
    .clk                (core_clk_gated),
    .clk_always         (core_clk_occ),
    .rst_n              (rst_n_cfg),
    .spi_request_toggle (spi_request_toggle),
    .spi_write          (spi_write),
    .spi_address        (spi_address),
    .spi_write_data     (spi_write_data),
    .spi_done_toggle    (spi_done_toggle),
    .spi_read_data      (spi_read_data),
    .fifo_dropped       (fifo_dropped),
    .framing_error      (fifo_framing),
    .soft_reset_obj     (soft_reset_obj),
    .soft_reset_core    (soft_reset_core),
    .soft_reset_req     (soft_reset_req),
    .hard_reset_flag    (hard_reset_flag),
    .merge_window       (merge_window),
    .hold_time          (hold_time),
    .depth              (depth),
    .windows            (windows),
    .drain_times        (drain_times),
    .crossing_tick      (crossing_tick),
    .entry_request      (entry_request),
    .entry_write        (entry_write),
    .entry_bank         (entry_bank),
    .entry_region       (entry_region),
    .entry_write_data   (entry_write_data),
    .entry_accept       (entry_accept),
    .entry_read_valid   (entry_read_valid),
    .entry_read_data    (entry_read_data),
    .throttle           (throttle_core),
    .clearing           (clear_busy || init_busy),
    .core_in_reset      (!rst_n_core),
    .object_fifo_empty  (object_empty),
    .packet_fifo_empty  (packet_empty),
    .object_dropped     (object_dropped),
    .bad_header         (bad_header),
    .ignored_count      (ignored_count),
    .lookup             (look_valid),
    .write_count        (write_count_inc),
    .packet_built       (packet_built),
    .pending            (config_pending)
  );

  // Cone expander and slot table
  logic         walk_hold;
  logic         access_busy;
  logic         bubble_req;
  logic [255:0] pair_map;
  logic         match_request;
  logic [11:0]  match_crossing;
  logic         match_done;
  logic [4:0]   match_slot;
  logic         close_proposal;
  logic [4:0]   close_proposal_slot;
  logic         close_notify;
  logic         walk_busy;
  logic [4:0]   walk_slot;
  logic [7:0]   look_region;
  logic [4:0]   look_slot;
  logic         expander_busy;
  logic         close_valid;
  logic [4:0]   close_slot;
  logic [11:0]  close_crossing;
  logic [4:0]   close_length;
  logic         close_ready;
  logic         free_valid;
  logic [4:0]   free_slot;
  logic         slots_busy;

  cone_expander u_cone_expander (
    .clk               (core_clk_gated),
    .rst_n             (rst_n_core),
    .rd_valid          (object_rd_valid),
    .rd_data           (object_rd_data),
    .rd_ready          (object_rd_ready),
    .windows           (windows),
    .clear_busy        (clear_busy),
    .init_busy         (init_busy),
    .walk_hold         (walk_hold),
    .bubble_request    (bubble_req),
    .pair_map          (pair_map),
    .match_request     (match_request),
    .match_crossing    (match_crossing),
    .match_done        (match_done),
    .match_slot        (match_slot),
    .close_proposal      (close_proposal),
    .close_proposal_slot (close_proposal_slot),
    .close_notify        (close_notify),
    .walk_busy         (walk_busy),
    .walk_slot         (walk_slot),
    .look_valid        (look_valid),
    .look_region       (look_region),
    .look_slot         (look_slot),
    .bad_header        (bad_header),
    .object_dropped    (object_dropped),
    .busy              (expander_busy)
  );

  slot_table u_slot_table (
    .clk               (core_clk_gated),
    .rst_n             (rst_n_core),
    .merge_window      (merge_window),
    .hold_time         (hold_time),
    .crossing_tick     (crossing_tick),
    .match_request     (match_request),
    .match_crossing    (match_crossing),
    .match_done        (match_done),
    .match_slot        (match_slot),
    .walk_busy         (walk_busy),
    .walk_slot         (walk_slot),
    .look_valid        (look_valid),
    .look_slot         (look_slot),
    .close_proposal      (close_proposal),
    .close_proposal_slot (close_proposal_slot),
    .close_notify        (close_notify),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .close_crossing    (close_crossing),
    .close_length      (close_length),
    .close_ready       (close_ready),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .busy              (slots_busy)
  );

  // Region lookup
  logic        upd0_valid;
  logic [5:0]  upd0_link;
  logic [4:0]  upd0_slot;
  logic [31:0] upd0_mask;
  logic        upd1_valid;
  logic [5:0]  upd1_link;
  logic [4:0]  upd1_slot;
  logic [31:0] upd1_mask;

  region_lookup #(.LINKS(LINKS)) u_region_lookup (
    .clk              (core_clk_gated),
    .rst_n            (rst_n_core),
    .cfg_rst_n        (rst_n_cfg),
    .hard_reset_flag  (hard_reset_flag),
    .look_valid       (look_valid),
    .look_region      (look_region),
    .look_slot        (look_slot),
    .pair_map         (pair_map),
    .walk_hold        (walk_hold),
    .init_busy        (init_busy),
    .access_busy      (access_busy),
    .entry_request    (entry_request),
    .entry_write      (entry_write),
    .entry_bank       (entry_bank),
    .entry_region     (entry_region),
    .entry_write_data (entry_write_data),
    .entry_accept     (entry_accept),
    .entry_read_valid (entry_read_valid),
    .entry_read_data  (entry_read_data),
    .upd0_valid       (upd0_valid),
    .upd0_link        (upd0_link),
    .upd0_slot        (upd0_slot),
    .upd0_mask        (upd0_mask),
    .upd1_valid       (upd1_valid),
    .upd1_link        (upd1_link),
    .upd1_slot        (upd1_slot),
    .upd1_mask        (upd1_mask),
    .ignored_count    (ignored_count)
  );

  // Bitmap banks and scoreboard
  logic [3:0]   bank_request_valid;
  logic [3:0]   bank_request_clear;
  logic [15:0]  bank_request_row;
  logic [4:0]   bank_request_slot;
  logic [3:0]   bank_request_accept;
  logic [3:0]   bank_return_valid;
  logic [3:0]   bank_return_clear;
  logic [15:0]  bank_return_row;
  logic [127:0] bank_return_data;
  logic         packet_wr_valid;
  logic [15:0]  packet_wr_data;
  logic         packet_wr_last;
  logic         packet_wr_space;
  logic         packet_wr_ready;
  logic         packet_wr_abort;
  logic [7:0]   packets_left;
  logic         credit_low;
  logic         scoreboard_busy;

  bitmap_engine #(.LINKS(LINKS)) u_bitmap_engine (
    .clk                 (core_clk_gated),
    .rst_n               (rst_n_core),
    .upd0_valid          (upd0_valid),
    .upd0_link           (upd0_link),
    .upd0_slot           (upd0_slot),
    .upd0_mask           (upd0_mask),
    .upd1_valid          (upd1_valid),
    .upd1_link           (upd1_link),
    .upd1_slot           (upd1_slot),
    .upd1_mask           (upd1_mask),
    .bank_request_valid  (bank_request_valid),
    .bank_request_clear  (bank_request_clear),
    .bank_request_row    (bank_request_row),
    .bank_request_slot   (bank_request_slot),
    .bank_request_accept (bank_request_accept),
    .bank_return_valid   (bank_return_valid),
    .bank_return_clear   (bank_return_clear),
    .bank_return_row     (bank_return_row),
    .bank_return_data    (bank_return_data),
    .clear_busy          (clear_busy),
    .write_count_inc     (write_count_inc)
  );

  scoreboard #(.LINKS(LINKS)) u_scoreboard (
    .clk                 (core_clk_gated),
    .rst_n               (rst_n_core),
    .hard_reset_flag     (hard_reset_flag),
    .depth               (depth),
    .drain_times         (drain_times),
    .crossing_tick       (crossing_tick),
    .clear_busy          (clear_busy),
    .close_valid         (close_valid),
    .close_slot          (close_slot),
    .close_crossing      (close_crossing),
    .close_length        (close_length),
    .close_ready         (close_ready),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .bubble_req          (bubble_req),
    .bank_request_valid  (bank_request_valid),
    .bank_request_clear  (bank_request_clear),
    .bank_request_row    (bank_request_row),
    .bank_request_slot   (bank_request_slot),
    .bank_request_accept (bank_request_accept),
    .bank_return_valid   (bank_return_valid),
    .bank_return_clear   (bank_return_clear),
    .bank_return_row     (bank_return_row),
    .bank_return_data    (bank_return_data),
    .wr_valid            (packet_wr_valid),
    .wr_data             (packet_wr_data),
    .wr_last             (packet_wr_last),
    .wr_space            (packet_wr_space),
    .wr_abort            (packet_wr_abort),
    .wr_ready            (packet_wr_ready),
    .packets_left        (packets_left),
    .packet_built        (packet_built),
    .credit_low          (credit_low),
    .throttle_core       (throttle_core),
    .scoreboard_busy     (scoreboard_busy)
  );

  // Packet FIFO and request transmitter
  logic        packet_fifo_busy;
  logic        packet_rd_valid;
  logic [15:0] packet_rd_data;
  logic        packet_rd_first;
  logic        packet_rd_ready;
  logic        packet_empty_req;
  logic        packet_busy_req;
  logic        sending;
  logic        req_valid_q;
  logic [15:0] req_data_q;
  logic        req_throttle_q;

  pkt_fifo u_pkt_fifo (
    .wr_clk       (core_clk_gated),
    .wr_clk_free  (core_clk_occ),
    .wr_rst_n     (rst_n_core),
    .wr_valid     (packet_wr_valid),
    .wr_data      (packet_wr_data),
    .wr_last      (packet_wr_last),
    .wr_space     (packet_wr_space),
    .wr_ready     (packet_wr_ready),
    .wr_abort     (packet_wr_abort),
    .packets_left (packets_left),
    .empty_core   (packet_empty),
    .busy_core    (packet_fifo_busy),
    .rd_clk       (req_clk_gated),
    .rd_clk_free  (req_clk_occ),
    .rd_rst_n     (rst_n_req),
    .rd_ready     (packet_rd_ready),
    .rd_valid     (packet_rd_valid),
    .rd_data      (packet_rd_data),
    .rd_first     (packet_rd_first),
    .empty_req    (packet_empty_req),
    .busy_req     (packet_busy_req)
  );

  req_transmitter u_req_transmitter (
    .clk            (req_clk_gated),
    .clk_free       (req_clk_occ),
    .rst_n          (rst_n_req),
    .rd_valid       (packet_rd_valid),
    .rd_data        (packet_rd_data),
    .rd_first       (packet_rd_first),
    .rd_ready       (packet_rd_ready),
    .throttle_core  (throttle_core),
    .req_valid_q    (req_valid_q),
    .req_data_q     (req_data_q),
    .req_throttle_q (req_throttle_q),
    .sending        (sending)
  );

  // The request outputs already carry their hold delay
  assign req_valid = req_valid_q;
  assign req_data = req_data_q;
  assign req_throttle = req_throttle_q;

  // Idle gates
  assign core_wake = !object_empty
                  || object_fifo_busy
                  || expander_busy
                  || slots_busy
                  || access_busy
                  || init_busy
                  || clear_busy
                  || config_pending
                  || soft_reset_obj
                  || soft_reset_core
                  || soft_reset_req
                  || !rst_n_core
                  || !packet_empty
                  || packet_fifo_busy
                  || credit_low
                  || scoreboard_busy;

  assign req_wake = !packet_empty_req
                 || packet_busy_req
                 || sending
                 || !rst_n_req;

endmodule
