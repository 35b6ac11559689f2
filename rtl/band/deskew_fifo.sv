// Deskew delay of one band in a 256-word two-port memory, read at the programmed depth.
module deskew_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_word,
  input  logic        commit,
  input  logic [8:0]  depth_next,     // shadow depth
  output logic        in_parity,      // line parity of the word at the input
  output logic [8:0]  depth,          // depth in effect
  output logic        primed,         // w >= D + 1
  output logic        out_valid,
  output logic        out_primed,
  output logic        out_parity,
  output logic [23:0] out_word
);

  logic [8:0]  slot_depth;
  logic [8:0]  count;                 // words since reset or commit, up to 256
  logic [8:0]  slot_count;
  logic        count_primed;          // the next slot delivers a written word
  logic        slot_primed;
  logic [7:0]  write_address;         // address of the last word written
  logic [7:0]  next_address;
  logic [7:0]  distance;
  logic        write_enable;
  logic [24:0] write_word;            // parity and word
  logic        read_enable;
  logic [7:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;             // bits 31:25 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic        memory_primed;
  logic        memory_bypass;
  logic        memory_hold;
  logic        read_valid;
  logic        read_primed;
  logic        read_bypass;
  logic        read_hold;
  logic [24:0] bypass_word;
  logic [24:0] captured_word;
  logic [24:0] side_word;
  logic [24:0] delivered_word;
  logic        side_select;
  logic        count_clk;
  logic        depth_clk;
  logic        memory_clk;
  logic        read_clk;
  logic        capture_clk;

  // DEPTH AND COUNT
  // A commit applies from the slot of the word that arrives with it
  assign slot_depth = commit ? depth_next : depth;
  assign slot_count = commit ? 9'd0 : count;
  assign count_primed = count >= depth;
  assign slot_primed = commit ? depth_next == 9'd0 : count_primed;

  clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= '0;
    end else begin
      depth <= depth_next;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (in_valid | commit),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!in_valid || slot_count[8]) begin
      count <= slot_count;
    end else begin
      count <= slot_count + 9'd1;
    end
  end

  // Status follows the last slot, so a commit without a word clears it
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= in_valid & slot_primed;
    end
  end

  // MEMORY PORTS
  // Depth 256 reads at distance 255 and holds the word for one slot, so the ports never meet
  assign next_address = write_address + 8'd1;

  // Word i goes to address i mod 256, so the address gives the line parity
  assign in_parity = next_address[0];
  assign distance = slot_depth[8] ? 8'd255 : slot_depth[7:0];

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // The write address resets to 255, so word 0 lands at address 0
  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'hFF;
      write_word <= '0;
      read_address <= '0;
      memory_primed <= 1'b0;
      memory_bypass <= 1'b0;
      memory_hold <= 1'b0;
    end else begin
      write_address <= next_address;
      write_word <= {in_parity, in_word};
      read_address <= next_address - distance;
      memory_primed <= slot_primed;
      memory_bypass <= slot_depth == 9'd0;
      memory_hold <= slot_depth[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= in_valid;
      read_enable <= in_valid && slot_depth != 9'd0;
    end
  end

  sram_2p_256x32 u_memory (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   ({7'd0, write_word}),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data)
  );

  // READ CYCLE
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_word <= '0;
      read_primed <= 1'b0;
      read_bypass <= 1'b0;
      read_hold <= 1'b0;
    end else begin
      bypass_word <= write_word;
      read_primed <= memory_primed;
      read_bypass <= memory_bypass;
      read_hold <= memory_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= write_enable;
      out_valid <= read_valid;
    end
  end

  // CAPTURE
  // The read data arrives late in the cycle, so it is captured with no logic in front
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_word <= '0;
      side_word <= '0;
      side_select <= 1'b0;
      out_primed <= 1'b0;
    end else begin
      captured_word <= read_data[24:0];
      side_word <= read_bypass ? bypass_word : captured_word;
      side_select <= read_bypass | read_hold;
      out_primed <= read_primed;
    end
  end

  // DELIVERY
  assign delivered_word = side_select ? side_word : captured_word;

  // The parity always travels with its word
  assign out_parity = delivered_word[24];

  // A slot whose word was not written since the last reset or commit delivers zero
  assign out_word = out_primed ? delivered_word[23:0] : '0;

endmodule
