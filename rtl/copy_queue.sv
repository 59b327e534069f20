// =============================================================================
// copy_queue.sv    Copy descriptor queue in a two-port SRAM
// =============================================================================

module copy_queue (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data
);

  localparam int DEPTH = 32;

  logic          write_phase;
  logic [4:0]    write_slot;
  logic          write_enable;
  logic [63:0]   write_word;
  logic          write_done;
  logic [5:0]    stored;

  logic          read_phase;
  logic [4:0]    read_slot;
  logic          read_start;
  logic          read_enable;
  logic          read_done;
  logic          word_low_arrives;
  logic          word_high_arrives;
  logic [63:0]   read_word;
  logic [63:0]   low_word;
  logic [127:0]  arrive_data;

  logic          spare_valid;
  logic [127:0]  spare_data;
  logic          out_free;
  logic [1:0]    held;

  // ===========================================================================
  // Write side: low word, then high word with the transfer
  // ===========================================================================
  // The descriptor stays on in_data until the transfer, so the low word is
  // written from it a cycle early and no input register is needed.
  assign in_ready     = write_phase;
  assign write_enable = in_valid & (write_phase | (stored != 6'(DEPTH)));
  assign write_word   = write_phase ? in_data[127:64] : in_data[63:0];
  assign write_done   = in_valid & write_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      write_slot  <= '0;
    end else begin
      if (write_enable) begin
        write_phase <= ~write_phase;
      end
      if (write_done) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  sram_64x64_2p u_store (
    .clk    (clk),
    .write  (write_enable),
    .waddr  ({write_slot, write_phase}),
    .wdata  (write_word),
    .read   (read_enable),
    .raddr  ({read_slot, read_phase}),
    .rdata  (read_word)
  );

  // ===========================================================================
  // Read side: two words, then the output buffer
  // ===========================================================================
  // A read starts only if the output buffer will have room when its data
  // arrives, because SRAM data is lost one cycle after the read.
  assign held        = 2'(out_valid) + 2'(spare_valid) + 2'(word_high_arrives);
  assign read_start  = ~read_phase & (stored != '0) & (held < 2'd2);
  assign read_enable = read_start | read_phase;
  assign read_done   = read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_phase        <= 1'b0;
      read_slot         <= '0;
      stored            <= '0;
      word_low_arrives  <= 1'b0;
      word_high_arrives <= 1'b0;
    end else begin
      if (read_enable) begin
        read_phase <= ~read_phase;
      end
      if (read_done) begin
        read_slot <= read_slot + 1'b1;
      end
      stored            <= stored + write_done - read_done;
      word_low_arrives  <= read_start;
      word_high_arrives <= read_done;
    end
  end

  logic low_clk;

  clock_gate u_low_gate (
    .clk          (clk),
    .enable       (word_low_arrives),
    .test_enable  (test_enable),
    .gated_clk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= read_word;
  end

  assign arrive_data = {read_word, low_word};

  // Output register and skid register
  assign out_free = out_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid | word_high_arrives;
      spare_valid <= spare_valid & word_high_arrives;
    end else begin
      spare_valid <= spare_valid | word_high_arrives;
    end
  end

  logic out_clk;
  logic spare_clk;
  logic out_load;
  logic spare_load;

  assign out_load   = out_free & (spare_valid | word_high_arrives);
  assign spare_load = word_high_arrives & (spare_valid | ~out_free);

  clock_gate u_out_gate (
    .clk          (clk),
    .enable       (out_load),
    .test_enable  (test_enable),
    .gated_clk    (out_clk)
  );

  clock_gate u_spare_gate (
    .clk          (clk),
    .enable       (spare_load),
    .test_enable  (test_enable),
    .gated_clk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : arrive_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= arrive_data;
  end

endmodule
