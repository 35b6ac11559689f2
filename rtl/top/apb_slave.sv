// APB completer that hands each access to the sample domain over a request and acknowledge handshake.
module apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [15:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake with the sample domain
  input  logic        sample_ready,
  input  logic        ack,
  input  logic [31:0] read_data,
  output logic        request,
  output logic        held_write,
  output logic [11:2] held_addr,
  output logic [15:0] held_wdata
);

  // SYNCHRONIZERS

  logic ack_sync;
  logic sample_ready_sync;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Not cleared by presetn, so the state of the sample domain is known as soon as presetn rises
  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (sample_ready),
    .q     (sample_ready_sync)
  );

  // TRANSFER CONTROL

  logic busy;
  logic accept;
  logic active;
  logic fail;
  logic done;
  logic complete;

  // An access phase without a seen setup phase is taken too, as after presetn
  assign accept = psel && !busy && !pready;
  assign active = accept || busy;
  assign fail = active && !sample_ready_sync;
  assign done = busy && request && ack_sync && sample_ready_sync;
  assign complete = fail || done;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      busy <= active && !complete;
      // raised only once the previous acknowledge has fallen
      request <= !complete && (request || (active && !ack_sync));
      pready <= complete;
      pslverr <= fail;
    end
  end

  // HELD ACCESS

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // No reset: a write already seen by the sample domain completes there with these values through presetn
  always_ff @(posedge held_clk) begin
    held_write <= pwrite;
    held_addr <= paddr;
    held_wdata <= pwdata;
  end

  // READ DATA

  logic prdata_clk;

  clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= sample_ready_sync ? read_data : 32'd0;
    end
  end

endmodule
