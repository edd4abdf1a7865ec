// Redstart-CORR top level: four correlator tiles, their code feed, results and AHB registers
module corr_top
  import corr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Receivers
  input  logic [15:0] rx0_data,
  input  logic rx0_valid,
  input  logic [15:0] rx1_data,
  input  logic rx1_valid,
  input  logic [15:0] rx2_data,
  input  logic rx2_valid,
  input  logic [15:0] rx3_data,
  input  logic rx3_valid,
  input  logic frame_sync,

  // Result stream
  output logic [63:0] res_data,
  output logic res_valid,
  input  logic res_ready,
  output logic res_last,
  output logic [1:0] res_rx,
  output logic [9:0] res_period,
  output logic [3:0] res_frame,

  // AHB-Lite
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  localparam logic [24:0] CTRL_RESET = {3'b000, 10'd1, 8'hE4, 4'h0};

  logic test_enable;
  logic clk_rst_n;

  assign test_enable = scan_en | test_mode;

  // Correlator reset
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  // Root clock gates
  logic top_gate_en;
  logic [3:0] tile_gate_en;
  logic ingress_gate_en;
  logic top_clk;
  logic [3:0] tile_clk;
  logic ingress_clk;

  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_gate_en),
    .test_enable (test_enable),
    .gated_clk   (top_clk)
  );

  clock_gate u_tile_gate0 (
    .clk         (clk),
    .enable      (tile_gate_en[0]),
    .test_enable (test_enable),
    .gated_clk   (tile_clk[0])
  );

  clock_gate u_tile_gate1 (
    .clk         (clk),
    .enable      (tile_gate_en[1]),
    .test_enable (test_enable),
    .gated_clk   (tile_clk[1])
  );

  clock_gate u_tile_gate2 (
    .clk         (clk),
    .enable      (tile_gate_en[2]),
    .test_enable (test_enable),
    .gated_clk   (tile_clk[2])
  );

  clock_gate u_tile_gate3 (
    .clk         (clk),
    .enable      (tile_gate_en[3]),
    .test_enable (test_enable),
    .gated_clk   (tile_clk[3])
  );

  clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_gate_en),
    .test_enable (test_enable),
    .gated_clk   (ingress_clk)
  );

  // Sample ingress (S1)
  logic frame_sync_q;
  logic [3:0][15:0] smp_data;
  logic [3:0] smp_valid;

  smp_ingress u_ingress (
    .clk          (clk),
    .ingress_clk  (ingress_clk),
    .rst_n        (clk_rst_n),
    .frame_sync   (frame_sync),
    .rx_data      ({rx3_data, rx2_data, rx1_data, rx0_data}),
    .rx_valid     ({rx3_valid, rx2_valid, rx1_valid, rx0_valid}),
    .frame_sync_q (frame_sync_q),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid)
  );

  // Crossings
  logic ctrl_send;
  logic ctrl_abort;
  logic [24:0] ctrl_data;
  logic ctrl_busy;
  logic ctrl_arrival;
  logic [24:0] ctrl_held;

  logic code_send;
  logic code_abort;
  logic [41:0] code_data;
  logic code_busy;
  logic code_done;
  logic [32:0] code_resp;
  logic code_request;
  logic [41:0] code_access;
  logic code_respond;
  logic [32:0] code_answer;
  logic code_access_busy;

  logic status_send;
  logic [10:0] status_data;
  logic status_busy;
  logic status_arrival;
  logic [10:0] status_held;

  logic ready;
  logic ready_sync;

  cdc_handshake #(
    .DATA_BITS     (25),
    .CAPTURE       (1'b1),
    .CAPTURE_RESET (CTRL_RESET)
  ) u_ctrl_cdc (
    .test_enable (test_enable),
    .src_clk     (hclk),
    .src_rst_n   (hresetn),
    .src_send    (ctrl_send),
    .src_abort   (ctrl_abort),
    .src_data    (ctrl_data),
    .src_busy    (ctrl_busy),
    .src_done    (),
    .src_resp    (),
    .dst_clk     (clk),
    .dst_rst_n   (clk_rst_n),
    .dst_request (ctrl_arrival),
    .dst_data    (),
    .dst_held    (ctrl_held),
    .dst_respond (1'b1),
    .dst_resp    (1'b0)
  );

  cdc_handshake #(
    .DATA_BITS (42),
    .RESP_BITS  (33),
    .RESPONSE   (1'b1)
  ) u_code_cdc (
    .test_enable (test_enable),
    .src_clk     (hclk),
    .src_rst_n   (hresetn),
    .src_send    (code_send),
    .src_abort   (code_abort),
    .src_data    (code_data),
    .src_busy    (code_busy),
    .src_done    (code_done),
    .src_resp    (code_resp),
    .dst_clk     (clk),
    .dst_rst_n   (clk_rst_n),
    .dst_request (code_request),
    .dst_data    (code_access),
    .dst_held    (),
    .dst_respond (code_respond),
    .dst_resp    (code_answer)
  );

  cdc_handshake #(
    .DATA_BITS (11),
    .CAPTURE   (1'b1)
  ) u_status_cdc (
    .test_enable (test_enable),
    .src_clk     (clk),
    .src_rst_n   (clk_rst_n),
    .src_send    (status_send),
    .src_abort   (1'b0),
    .src_data    (status_data),
    .src_busy    (status_busy),
    .src_done    (),
    .src_resp    (),
    .dst_clk     (hclk),
    .dst_rst_n   (hresetn),
    .dst_request (status_arrival),
    .dst_data    (),
    .dst_held    (status_held),
    .dst_respond (1'b1),
    .dst_resp    (1'b0)
  );

  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ready),
    .q     (ready_sync)
  );

  // Frame control
  logic [7:0] code_seq;
  logic active_bank;
  logic swap_pending;
  logic [9:0] period_count;
  logic [3:0] frame_number;
  logic feed_run;
  logic feed_start;
  logic window_load;
  logic [1:0] feed_phase;
  logic [3:0] ctl_active;
  logic ctl_load;
  logic ctl_copy;
  logic ctl_close;
  logic stream_busy;
  logic overflow_event;
  logic frame_written_event;

  frame_ctrl u_frame_ctrl (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .frame_sync          (frame_sync_q),
    .smp_valid           (smp_valid),
    .ctrl_arrival        (ctrl_arrival),
    .ctrl_swap           (ctrl_held[22]),
    .ctrl_pending        (ctrl_held[23]),
    .ctrl_resync         (ctrl_held[24]),
    .ctrl_rx_en          (ctrl_held[3:0]),
    .ctrl_code_seq       (ctrl_held[11:4]),
    .ctrl_periods        (ctrl_held[21:12]),
    .code_seq            (code_seq),
    .active_bank         (active_bank),
    .swap_pending        (swap_pending),
    .period_count        (period_count),
    .frame_number        (frame_number),
    .feed_run            (feed_run),
    .feed_start          (feed_start),
    .window_load         (window_load),
    .feed_phase          (feed_phase),
    .ctl_active          (ctl_active),
    .ctl_load            (ctl_load),
    .ctl_copy            (ctl_copy),
    .ctl_close           (ctl_close),
    .stream_busy         (stream_busy),
    .code_request        (code_request),
    .access_busy         (code_access_busy),
    .top_gate_en         (top_gate_en),
    .tile_gate_en        (tile_gate_en),
    .ingress_gate_en     (ingress_gate_en),
    .overflow_event      (overflow_event),
    .frame_written_event (frame_written_event),
    .status_busy         (status_busy),
    .status_send         (status_send),
    .status_data         (status_data),
    .ready               (ready)
  );

  // Code feeder
  logic [3:0][WIN_BITS-1:0] win;

  code_feeder u_code_feeder (
    .clk            (top_clk),
    .tile_clk       (tile_clk),
    .rst_n          (clk_rst_n),
    .feed_run       (feed_run),
    .feed_start     (feed_start),
    .window_load    (window_load),
    .feed_phase     (feed_phase),
    .code_seq       (code_seq),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending),
    .win            (win),
    .access_request (code_request),
    .access_bank    (code_access[41]),
    .access_addr    (code_access[40:33]),
    .access_write   (code_access[32]),
    .access_wdata   (code_access[31:0]),
    .access_respond (code_respond),
    .access_resp    (code_answer),
    .access_busy    (code_access_busy)
  );

  // Tiles
  logic [3:0][63:0] prof_data;
  logic [3:0] prof_valid;

  corr_tile u_tile0 (
    .clk        (tile_clk[0]),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .smp_data   (smp_data[0]),
    .smp_valid  (smp_valid[0]),
    .win        (win[0]),
    .ctl_active (ctl_active[0]),
    .ctl_load   (ctl_load),
    .ctl_copy   (ctl_copy),
    .prof_data  (prof_data[0]),
    .prof_valid (prof_valid[0])
  );

  corr_tile u_tile1 (
    .clk        (tile_clk[1]),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .smp_data   (smp_data[1]),
    .smp_valid  (smp_valid[1]),
    .win        (win[1]),
    .ctl_active (ctl_active[1]),
    .ctl_load   (ctl_load),
    .ctl_copy   (ctl_copy),
    .prof_data  (prof_data[1]),
    .prof_valid (prof_valid[1])
  );

  corr_tile u_tile2 (
    .clk        (tile_clk[2]),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .smp_data   (smp_data[2]),
    .smp_valid  (smp_valid[2]),
    .win        (win[2]),
    .ctl_active (ctl_active[2]),
    .ctl_load   (ctl_load),
    .ctl_copy   (ctl_copy),
    .prof_data  (prof_data[2]),
    .prof_valid (prof_valid[2])
  );

  corr_tile u_tile3 (
    .clk        (tile_clk[3]),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .smp_data   (smp_data[3]),
    .smp_valid  (smp_valid[3]),
    .win        (win[3]),
    .ctl_active (ctl_active[3]),
    .ctl_load   (ctl_load),
    .ctl_copy   (ctl_copy),
    .prof_data  (prof_data[3]),
    .prof_valid (prof_valid[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[9:8] = 2'b00;

  // Results
  logic [3:0] rd_ptr;
  logic [3:0] wr_ptr;
  logic [3:0] read_request;
  logic [7:0] read_addr;
  logic [3:0][63:0] read_data;
  logic [3:0] write_next;
  logic [7:0][3:0] slot_mask;
  logic [7:0][9:0] slot_period;
  logic [7:0][3:0] slot_frame;

  result_collector u_collector (
    .clk                 (top_clk),
    .rst_n               (clk_rst_n),
    .prof_data           (prof_data),
    .prof_valid          (prof_valid),
    .ctl_copy            (ctl_copy),
    .ctl_close           (ctl_close),
    .ctl_active          (ctl_active),
    .period_count        (period_count),
    .frame_number        (frame_number),
    .rd_ptr              (rd_ptr),
    .read_request        (read_request),
    .read_addr           (read_addr),
    .read_data           (read_data),
    .write_next          (write_next),
    .wr_ptr              (wr_ptr),
    .slot_mask           (slot_mask),
    .slot_period         (slot_period),
    .slot_frame          (slot_frame),
    .overflow_event      (overflow_event),
    .frame_written_event (frame_written_event)
  );

  result_stream u_stream (
    .clk          (top_clk),
    .rst_n        (clk_rst_n),
    .wr_ptr       (wr_ptr),
    .slot_mask    (slot_mask),
    .slot_period  (slot_period),
    .slot_frame   (slot_frame),
    .rd_ptr       (rd_ptr),
    .write_next   (write_next),
    .read_data    (read_data),
    .read_request (read_request),
    .read_addr    (read_addr),
    .busy         (stream_busy),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_rx       (res_rx),
    .res_period   (res_period),
    .res_frame    (res_frame)
  );

  // AHB registers
  ahb_regs u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_enable    (test_enable),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .irq            (irq),
    .ready          (ready_sync),
    .ctrl_busy      (ctrl_busy),
    .ctrl_send      (ctrl_send),
    .ctrl_abort     (ctrl_abort),
    .ctrl_data      (ctrl_data),
    .code_busy      (code_busy),
    .code_done      (code_done),
    .code_resp      (code_resp),
    .code_send      (code_send),
    .code_abort     (code_abort),
    .code_data      (code_data),
    .status_arrival (status_arrival),
    .status_data    (status_held)
  );

endmodule
