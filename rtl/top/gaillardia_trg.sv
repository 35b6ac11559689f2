// Trigger and reconstruction engine: four band partitions, band sums, triggers and acquisition buffer.
module gaillardia_trg
  import gaillardia_pkg::*;
(
  // WEST: band inputs
  input  logic        band_valid,
  input  logic [23:0] band0_data,
  input  logic [23:0] band1_data,
  input  logic [23:0] band2_data,
  input  logic [23:0] band3_data,

  // EAST: reconstructed stream and trigger
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        trig_pulse,
  output logic [1:0]  trig_sample,

  // NORTH: readout port
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,

  // SOUTH: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  // The slave takes each access from psel alone, and paddr[1:0] and pwdata[31:16] reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SOUTH: clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,        // top chains stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out        // tied low until scan insertion
);

  // RESETS

  logic band_rst_n;
  logic top_rst_n;
  logic sample_ready;
  logic apb_rst_n;

  reset_tree u_reset (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .band_rst_n   (band_rst_n),
    .top_rst_n    (top_rst_n),
    .sample_ready (sample_ready),
    .apb_rst_n    (apb_rst_n)
  );

  // APB AND REGISTERS

  logic        request;
  logic        ack;
  logic        held_write;
  logic [11:2] held_addr;
  logic [15:0] held_wdata;
  logic [31:0] read_data;

  logic [3:0]  cfg_select;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata0;
  logic [15:0] cfg_rdata1;
  logic [15:0] cfg_rdata2;
  logic [15:0] cfg_rdata3;
  logic        depth_commit;

  logic        arm_write;
  logic [11:0] post_count;
  logic [1:0]  acq_state;
  logic        triggered;
  logic [12:0] acq_count;

  logic        edge_enable;
  logic        edge_falling;
  logic        glitch_enable;
  logic        glitch_below;
  logic        pulse_off;
  logic [11:0] trig_level;
  logic [11:0] trig_hysteresis;
  logic [15:0] glitch_width;
  logic [15:0] holdoff;
  logic [10:0] trig_align;
  logic        queue_overflow_event;

  apb_slave u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (scan_en),
    .psel         (psel),
    .pwrite       (pwrite),
    .paddr        (paddr[11:2]),
    .pwdata       (pwdata[15:0]),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .sample_ready (sample_ready),
    .ack          (ack),
    .read_data    (read_data),
    .request      (request),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata)
  );

  register_file u_regs (
    .clk                  (clk),
    .top_rst_n            (top_rst_n),
    .scan_en              (scan_en),
    .request              (request),
    .held_write           (held_write),
    .held_addr            (held_addr),
    .held_wdata           (held_wdata),
    .ack                  (ack),
    .read_data            (read_data),
    .cfg_select           (cfg_select),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata0           (cfg_rdata0),
    .cfg_rdata1           (cfg_rdata1),
    .cfg_rdata2           (cfg_rdata2),
    .cfg_rdata3           (cfg_rdata3),
    .depth_commit         (depth_commit),
    .arm_write            (arm_write),
    .post_count           (post_count),
    .acq_state            (acq_state),
    .triggered            (triggered),
    .acq_count            (acq_count),
    .edge_enable          (edge_enable),
    .edge_falling         (edge_falling),
    .glitch_enable        (glitch_enable),
    .glitch_below         (glitch_below),
    .pulse_off            (pulse_off),
    .trig_level           (trig_level),
    .trig_hysteresis      (trig_hysteresis),
    .glitch_width         (glitch_width),
    .holdoff              (holdoff),
    .trig_align           (trig_align),
    .queue_overflow_event (queue_overflow_event)
  );

  // BAND PARTITIONS

  logic        fp_valid0;
  logic [63:0] fp_data0;
  logic        fp_valid1;
  logic [63:0] fp_data1;
  logic        fp_valid2;
  logic [63:0] fp_data2;
  logic        fp_valid3;
  logic [63:0] fp_data3;
  logic        lt_valid0;
  logic [47:0] lt_data0;
  logic        lt_valid1;
  logic [47:0] lt_data1;
  logic        lt_valid2;
  logic [47:0] lt_data2;
  logic        lt_valid3;
  logic [47:0] lt_data3;

  gaillardia_band u_band0 (
    .clk          (clk),
    .rst_n        (band_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .band_index   (2'd0),
    .band_valid   (band_valid),
    .band_data    (band0_data),
    .depth_commit (depth_commit),
    .cfg_select   (cfg_select[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata0),
    .fp_valid     (fp_valid0),
    .fp_data      (fp_data0),
    .lt_valid     (lt_valid0),
    .lt_data      (lt_data0)
  );

  gaillardia_band u_band1 (
    .clk          (clk),
    .rst_n        (band_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .band_index   (2'd1),
    .band_valid   (band_valid),
    .band_data    (band1_data),
    .depth_commit (depth_commit),
    .cfg_select   (cfg_select[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata1),
    .fp_valid     (fp_valid1),
    .fp_data      (fp_data1),
    .lt_valid     (lt_valid1),
    .lt_data      (lt_data1)
  );

  gaillardia_band u_band2 (
    .clk          (clk),
    .rst_n        (band_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .band_index   (2'd2),
    .band_valid   (band_valid),
    .band_data    (band2_data),
    .depth_commit (depth_commit),
    .cfg_select   (cfg_select[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata2),
    .fp_valid     (fp_valid2),
    .fp_data      (fp_data2),
    .lt_valid     (lt_valid2),
    .lt_data      (lt_data2)
  );

  gaillardia_band u_band3 (
    .clk          (clk),
    .rst_n        (band_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .band_index   (2'd3),
    .band_valid   (band_valid),
    .band_data    (band3_data),
    .depth_commit (depth_commit),
    .cfg_select   (cfg_select[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata3),
    .fp_valid     (fp_valid3),
    .fp_data      (fp_data3),
    .lt_valid     (lt_valid3),
    .lt_data      (lt_data3)
  );

  // Top chains 16 to 19 are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  // BAND SUMS

  logic        sum_fp_valid;
  logic [63:0] sum_fp_data;
  logic        sum_lt_valid;
  logic [47:0] sum_lt_data;

  band_sum u_sum (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .fp_valid0    (fp_valid0),
    .fp_data0     (fp_data0),
    .fp_valid1    (fp_valid1),
    .fp_data1     (fp_data1),
    .fp_valid2    (fp_valid2),
    .fp_data2     (fp_data2),
    .fp_valid3    (fp_valid3),
    .fp_data3     (fp_data3),
    .lt_valid0    (lt_valid0),
    .lt_data0     (lt_data0),
    .lt_valid1    (lt_valid1),
    .lt_data1     (lt_data1),
    .lt_valid2    (lt_valid2),
    .lt_data2     (lt_data2),
    .lt_valid3    (lt_valid3),
    .lt_data3     (lt_data3),
    .sum_fp_valid (sum_fp_valid),
    .sum_fp_data  (sum_fp_data),
    .sum_lt_valid (sum_lt_valid),
    .sum_lt_data  (sum_lt_data)
  );

  // TRIGGER

  logic        trig_fire;
  logic [1:0]  trig_fire_sample;
  logic        tag_hit;
  logic        tag_kind;
  logic [1:0]  tag_sample;
  logic [11:0] slot_index;

  trigger_unit u_trigger (
    .clk                  (clk),
    .top_rst_n            (top_rst_n),
    .scan_en              (scan_en),
    .sum_lt_valid         (sum_lt_valid),
    .sum_lt_data          (sum_lt_data),
    .edge_enable          (edge_enable),
    .edge_falling         (edge_falling),
    .glitch_enable        (glitch_enable),
    .glitch_below         (glitch_below),
    .trig_level           (trig_level),
    .trig_hysteresis      (trig_hysteresis),
    .glitch_width         (glitch_width),
    .holdoff              (holdoff),
    .trig_align           (trig_align),
    .trig_fire            (trig_fire),
    .trig_fire_sample     (trig_fire_sample),
    .tag_hit              (tag_hit),
    .tag_kind             (tag_kind),
    .tag_sample           (tag_sample),
    .slot_index           (slot_index),
    .queue_overflow_event (queue_overflow_event)
  );

  // ACQUISITION

  logic        pack_valid;
  logic [63:0] pack_data;

  packer u_pack (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .sum_fp_valid (sum_fp_valid),
    .sum_fp_data  (sum_fp_data),
    .tag_hit      (tag_hit),
    .tag_kind     (tag_kind),
    .tag_sample   (tag_sample),
    .slot_index   (slot_index),
    .pack_valid   (pack_valid),
    .pack_data    (pack_data)
  );

  acq_buffer u_acq (
    .clk        (clk),
    .top_rst_n  (top_rst_n),
    .scan_en    (scan_en),
    .pack_valid (pack_valid),
    .pack_data  (pack_data),
    .arm_write  (arm_write),
    .post_count (post_count),
    .acq_state  (acq_state),
    .triggered  (triggered),
    .acq_count  (acq_count),
    .rd_ready   (rd_ready),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  // EAST EDGE

  east_output u_east (
    .clk              (clk),
    .top_rst_n        (top_rst_n),
    .scan_en          (scan_en),
    .sum_fp_valid     (sum_fp_valid),
    .sum_fp_data      (sum_fp_data),
    .trig_fire        (trig_fire),
    .trig_fire_sample (trig_fire_sample),
    .pulse_off        (pulse_off),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .trig_pulse       (trig_pulse),
    .trig_sample      (trig_sample)
  );

endmodule
