// Scan shift through all 16 chains of a netlist at once, with every SRAM word
// checked across the shift
`timescale 1ns/1ps
module tb_scan_shift;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  wire         req_ready;
  wire         res_valid;
  wire [31:0]  res_data;
  wire         upd_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Chain lengths come from the stitching report, one hex value a chain.
  reg  [15:0]  chain_length [0:15];
  reg  [1023:0] length_file;
  integer      longest;
  integer      shift_cycles;

  // scan_in history, one row a chain
  reg  [4095:0] sent [0:15];
  integer      compared [0:15];
  integer      mismatches [0:15];
  integer      seed = 17;
  integer      edge_count = 0;
  integer      chain;
  integer      failed = 0;
  integer      start;
  reg          expected;
  integer      sram_words = 0;
  integer      sram_changed = 0;

  // Known contents for every fakeram instance. Each word differs from its
  // neighbours and from the same word of the other macros.
  function [127:0] sram_pattern;
    input integer macro;
    input integer word;
    reg [31:0] mixed;
    begin
      mixed = (macro * 256 + word + 1) * 32'h9E37_79B1;
      sram_pattern = {mixed, ~mixed ^ 32'h5A5A_0F0F, mixed * 32'h85EB_CA77,
                      macro[7:0], word[7:0], 16'hC3A5};
    end
  endfunction

  task check_word;
    input integer macro;
    input [8*64-1:0] name;
    input integer word;
    input [127:0] value;
    begin
      sram_words = sram_words + 1;
      if (value !== sram_pattern(macro, word)) begin
        if (sram_changed < 3)
          $display("SCAN SRAM %0s word %0d: %h, loaded %h", name, word, value,
                   sram_pattern(macro, word));
        sram_changed = sram_changed + 1;
      end
    end
  endtask

  // fill_srams, check_srams and SRAM_COUNT, written by scan_shift.sh from the
  // netlist's fakeram instances
  `include "srams.vh"

  // shift mode runs both clocks at 100 MHz
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  teulon_urpf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_data    (156'd0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .upd_valid   (1'b0),
    .upd_ready   (upd_ready),
    .upd_data    (144'd0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    $readmemh(length_file, chain_length);
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (chain_length[chain] === 16'bx || chain_length[chain] == 0) begin
        $display("SCAN FAIL: chain %0d has no length", chain);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shift_cycles = 2 * longest + 50;
    if (shift_cycles > 4096) begin
      $display("SCAN FAIL: chains of %0d flops are longer than the history", longest);
      $finish;
    end
    fill_srams;
  end

  // New scan data at each falling edge, recorded as the next rising edge
  // will capture it.
  always @(negedge clk) begin
    for (chain = 0; chain < 16; chain = chain + 1)
      scan_in[chain] <= $random(seed);
  end

  // Every flop inverts, so after a chain of L flops scan_out shows the bit
  // captured L - 1 edges earlier, inverted when L is odd. Outputs are
  // compared just before the next rising edge.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (chain = 0; chain < 16; chain = chain + 1)
      sent[chain][edge_count] <= scan_in[chain];
  end

  always @(negedge clk) begin
    if (edge_count > 0) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        start = edge_count - chain_length[chain];
        if (start >= 0) begin
          expected = sent[chain][start] ^ chain_length[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("SCAN mismatch on chain %0d at edge %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end
    if (edge_count == shift_cycles) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d mismatches",
                 chain, chain_length[chain], compared[chain], mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] < longest)
          failed = failed + 1;
      end
      check_srams;
      $display("SCAN SRAM: %0d macros, %0d words compared, %0d changed by the shift",
               SRAM_COUNT, sram_words, sram_changed);
      if (SRAM_COUNT != 20)
        $display("SCAN FAIL: %0d fakeram instances in the netlist, expected 20", SRAM_COUNT);
      else if (failed == 0 && sram_changed == 0 && sram_words == 256 * SRAM_COUNT)
        $display("SCAN PASS: 16 chains shifted %0d cycles, longest %0d flops, SRAM words kept",
                 shift_cycles, longest);
      else if (failed == 0)
        $display("SCAN FAIL: %0d SRAM words changed during the shift", sram_changed);
      else
        $display("SCAN FAIL: %0d of 16 chains wrong, %0d SRAM words changed", failed,
                 sram_changed);
      $finish;
    end
  end

endmodule
