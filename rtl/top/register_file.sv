// Sample-domain side of the APB handshake: top registers and the band configuration bus.
module register_file (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  // handshake with the APB slave
  input  logic        request,
  input  logic        held_write,
  input  logic [11:2] held_addr,
  input  logic [15:0] held_wdata,
  output logic        ack,
  output logic [31:0] read_data,

  // band configuration bus
  output logic [3:0]  cfg_select,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] cfg_rdata0,
  input  logic [15:0] cfg_rdata1,
  input  logic [15:0] cfg_rdata2,
  input  logic [15:0] cfg_rdata3,
  output logic        depth_commit,

  // acquisition
  output logic        arm_write,
  output logic [11:0] post_count,
  input  logic [1:0]  acq_state,
  input  logic        triggered,
  input  logic [12:0] acq_count,

  // trigger
  output logic        edge_enable,
  output logic        edge_falling,
  output logic        glitch_enable,
  output logic        glitch_below,
  output logic        pulse_off,
  output logic [11:0] trig_level,
  output logic [11:0] trig_hysteresis,
  output logic [15:0] glitch_width,
  output logic [15:0] holdoff,
  output logic [10:0] trig_align,
  input  logic        queue_overflow_event
);

  // device code, base-layer release 2.2, then the metal revision from tie cells
  localparam logic [27:0] IDENTIFICATION = 28'h4754_022;
  localparam logic [3:0]  METAL_REVISION = 4'h0;

  // word addresses of the top registers
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] TRIG_CONFIG_WORD = 6'h04;
  localparam logic [5:0] TRIG_LEVEL_WORD = 6'h05;
  localparam logic [5:0] TRIG_HYSTERESIS_WORD = 6'h06;
  localparam logic [5:0] GLITCH_WIDTH_WORD = 6'h07;
  localparam logic [5:0] HOLDOFF_WORD = 6'h08;
  localparam logic [5:0] TRIG_ALIGN_WORD = 6'h09;
  localparam logic [5:0] POST_COUNT_WORD = 6'h0a;
  localparam logic [5:0] ACQ_COUNT_WORD = 6'h0b;

  // REQUEST

  logic request_sync;
  logic request_previous;
  logic start;

  // Starts high, so a request that is already up when the reset releases is never served
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (top_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_sync;
    end
  end

  assign start = request_sync && !request_previous;

  // DECODE

  logic       top_hit;
  logic       band_hit;
  logic [5:0] word;
  logic       top_write;
  logic       top_read;
  logic       band_read;

  assign top_hit = held_addr[11:8] == 4'd0;
  assign band_hit = held_addr[11];
  assign word = held_addr[7:2];
  assign top_write = start && held_write && top_hit;
  assign top_read = start && !held_write && !band_hit;
  assign band_read = start && !held_write && band_hit;

  // ACCESS SEQUENCE

  // A band read shows on cfg_rdata two cycles after its bus cycle, so every access acknowledges after the third stage
  logic [2:0] access_stage;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      access_stage <= 3'd0;
      ack <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], start};
      ack <= request_sync && (ack || access_stage[2]);
    end
  end

  // CONFIGURATION BUS

  logic       bus_clk;
  logic [6:0] bus_addr;
  logic [1:0] read_band;
  logic       read_band_pending;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      cfg_write <= 1'b0;
      bus_addr <= 7'd0;
      cfg_wdata <= 16'd0;
      read_band <= 2'd0;
      read_band_pending <= 1'b0;
    end else begin
      cfg_write <= held_write;
      bus_addr <= held_addr[8:2];
      cfg_wdata <= held_wdata;
      read_band <= held_addr[10:9];
      read_band_pending <= band_read;
    end
  end

  assign cfg_addr = {1'b0, bus_addr};

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      cfg_select <= 4'd0;
    end else begin
      cfg_select <= (start && band_hit) ? 4'd1 << held_addr[10:9] : 4'd0;
    end
  end

  // CONTROL AND STATUS

  logic control_write;
  logic queue_overflow;

  assign control_write = top_write && (word == CONTROL_WORD);

  // The acquisition buffer registers the arm itself, beside the many registers that it restarts
  assign arm_write = control_write && held_wdata[0];

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      depth_commit <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      depth_commit <= control_write && held_wdata[1];
      // an overflow in the cycle of a clear stays recorded
      queue_overflow <= queue_overflow_event || (queue_overflow && !(control_write && held_wdata[2]));
    end
  end

  // TRIGGER CONFIGURATION

  logic trig_config_clk;
  logic trig_level_clk;
  logic trig_hysteresis_clk;
  logic glitch_width_clk;
  logic holdoff_clk;
  logic trig_align_clk;
  logic post_count_clk;

  clock_gate u_trig_config_gate (
    .clk         (clk),
    .enable      (top_write && (word == TRIG_CONFIG_WORD)),
    .test_enable (scan_en),
    .gated_clk   (trig_config_clk)
  );

  clock_gate u_trig_level_gate (
    .clk         (clk),
    .enable      (top_write && (word == TRIG_LEVEL_WORD)),
    .test_enable (scan_en),
    .gated_clk   (trig_level_clk)
  );

  clock_gate u_trig_hysteresis_gate (
    .clk         (clk),
    .enable      (top_write && (word == TRIG_HYSTERESIS_WORD)),
    .test_enable (scan_en),
    .gated_clk   (trig_hysteresis_clk)
  );

  clock_gate u_glitch_width_gate (
    .clk         (clk),
    .enable      (top_write && (word == GLITCH_WIDTH_WORD)),
    .test_enable (scan_en),
    .gated_clk   (glitch_width_clk)
  );

  clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (top_write && (word == HOLDOFF_WORD)),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  clock_gate u_trig_align_gate (
    .clk         (clk),
    .enable      (top_write && (word == TRIG_ALIGN_WORD)),
    .test_enable (scan_en),
    .gated_clk   (trig_align_clk)
  );

  clock_gate u_post_count_gate (
    .clk         (clk),
    .enable      (top_write && (word == POST_COUNT_WORD)),
    .test_enable (scan_en),
    .gated_clk   (post_count_clk)
  );

  always_ff @(posedge trig_config_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      edge_enable <= 1'b0;
      edge_falling <= 1'b0;
      glitch_enable <= 1'b0;
      glitch_below <= 1'b0;
      pulse_off <= 1'b0;
    end else begin
      edge_enable <= held_wdata[0];
      edge_falling <= held_wdata[1];
      glitch_enable <= held_wdata[2];
      glitch_below <= held_wdata[3];
      pulse_off <= held_wdata[4];
    end
  end

  always_ff @(posedge trig_level_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      trig_level <= 12'd0;
    end else begin
      trig_level <= held_wdata[11:0];
    end
  end

  always_ff @(posedge trig_hysteresis_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      trig_hysteresis <= 12'd0;
    end else begin
      trig_hysteresis <= held_wdata[11:0];
    end
  end

  always_ff @(posedge glitch_width_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      glitch_width <= 16'd0;
    end else begin
      glitch_width <= held_wdata;
    end
  end

  always_ff @(posedge holdoff_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      holdoff <= 16'd0;
    end else begin
      holdoff <= held_wdata;
    end
  end

  always_ff @(posedge trig_align_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      trig_align <= 11'd0;
    end else begin
      trig_align <= held_wdata[10:0];
    end
  end

  always_ff @(posedge post_count_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      post_count <= 12'd0;
    end else begin
      post_count <= held_wdata[11:0];
    end
  end

  // READ DATA

  // Each revision bit is a net from its own tie cell, so a metal change alters the bit without new base layers.
  logic [3:0] metal_revision;

  for (genvar revision_bit = 0; revision_bit < 4; revision_bit++) begin : revision
    (* keep *) metal_tie #(.VALUE(METAL_REVISION[revision_bit])) u_tie (
      .value  (metal_revision[revision_bit]),
      .partner()
    );
  end

  logic [31:0] top_value;
  logic [15:0] band_value;
  logic        read_clk;
  logic        band_capture;

  always_comb begin
    top_value = 32'd0;
    if (top_hit) begin
      case (word)
        ID_WORD:              top_value = {IDENTIFICATION, metal_revision};
        STATUS_WORD:          top_value = {26'd0, queue_overflow, triggered, 2'd0, acq_state};
        TRIG_CONFIG_WORD:     top_value = {27'd0, pulse_off, glitch_below, glitch_enable, edge_falling, edge_enable};
        TRIG_LEVEL_WORD:      top_value = {20'd0, trig_level};
        TRIG_HYSTERESIS_WORD: top_value = {20'd0, trig_hysteresis};
        GLITCH_WIDTH_WORD:    top_value = {16'd0, glitch_width};
        HOLDOFF_WORD:         top_value = {16'd0, holdoff};
        TRIG_ALIGN_WORD:      top_value = {21'd0, trig_align};
        POST_COUNT_WORD:      top_value = {20'd0, post_count};
        ACQ_COUNT_WORD:       top_value = {19'd0, acq_count};
        default:              top_value = 32'd0;
      endcase
    end
  end

  always_comb begin
    case (read_band)
      2'd0:    band_value = cfg_rdata0;
      2'd1:    band_value = cfg_rdata1;
      2'd2:    band_value = cfg_rdata2;
      default: band_value = cfg_rdata3;
    endcase
  end

  assign band_capture = access_stage[2] && read_band_pending;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (top_read || band_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // No reset: the APB side can still take the word for two pclk edges after rst_n falls, so it must hold through
  // the reset. It is loaded only during an access, like the held address and data.
  always_ff @(posedge read_clk) begin
    read_data <= band_capture ? {16'd0, band_value} : top_value;
  end

endmodule
