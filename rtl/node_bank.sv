// Node bank. The SRAM is read in cycle A, the word is decoded and registered
// in cycle B, and the child pointer add drives the response in cycle C. Every
// read carries its own valid bit, because the SRAM model drives X on the
// read data after a cycle without chip enable.
module node_bank
  import teulon_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic [4:0]   read_walker,
  input  node_ctx_t    read_ctx,

  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,

  output node_rsp_t    rsp
);

  // cycle A, SRAM access
  logic [127:0] read_data;

  sram_256x128 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (read | write),
    .write_enable (write),
    .address      (write ? write_row : read_row),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // decode masks
  // The bits below each candidate position are formed from the context here
  // and registered, so that cycle B starts counting as soon as the SRAM data
  // arrives. A 2-bit stride sits in bits[1:0]; for the internal bitmap it is
  // moved to the top of a 5-bit value, so that its /62 and /63 positions
  // follow the rule of lengths 0 and 1 of a 5-bit stride.
  //
  // Only distinct bits that can be 1 are registered. Entry i of prefix length
  // L in the internal mask, i < value[4:5-L], equals entry (i + 1) * 2^(4-L) - 1
  // of length 4, so the 15 entries of length 4 that can be 1 give the whole
  // 31-bit mask by wiring, and the external mask's bit 31 is always 0. Equal
  // or constant copies in registers would only be merged or dropped by
  // synthesis, which leaves the netlist's registers without RTL partners.
  logic [4:0]  read_external_value;
  logic [4:0]  read_aligned_value;
  logic [14:0] read_length4_below;
  logic [30:0] read_external_below;

  assign read_external_value = read_ctx.short_stride ? {3'b000, read_ctx.bits[1:0]} : read_ctx.bits;
  assign read_aligned_value = read_ctx.short_stride ? {read_ctx.bits[1:0], 3'b000} : read_ctx.bits;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      read_length4_below[i] = 4'(i) < read_aligned_value[4:1];
    end
    for (int i = 0; i < 31; i++) begin
      read_external_below[i] = 5'(i) < read_external_value;
    end
  end

  logic        lookup_valid;
  logic [4:0]  lookup_walker;
  node_ctx_t   lookup_ctx;
  logic [14:0] lookup_length4_below;
  logic [30:0] lookup_external_below;
  logic [30:0] lookup_internal_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read & ~write;
    end
  end

  always_ff @(posedge clk) begin
    lookup_walker <= read_walker;
    lookup_ctx <= read_ctx;
    lookup_length4_below <= read_length4_below;
    lookup_external_below <= read_external_below;
  end

  // The internal mask by prefix length: entry i of length L sits at
  // 2^L - 1 + i, and the last entry of each length is 0.
  always_comb begin
    for (int length = 0; length < 5; length++) begin
      for (int i = 0; i < (1 << length); i++) begin
        if (i == (1 << length) - 1) begin
          lookup_internal_below[(1 << length) - 1 + i] = 1'b0;
        end else begin
          lookup_internal_below[(1 << length) - 1 + i] = lookup_length4_below[((i + 1) << (4 - length)) - 1];
        end
      end
    end
  end

  // cycle B, decode
  logic        has_child;
  logic [11:0] child_base;
  logic [4:0]  child_offset;
  result_ref_t result;

  node_decoder u_node_decoder (
    .word           (read_data),
    .ctx            (lookup_ctx),
    .internal_below (lookup_internal_below),
    .external_below ({1'b0, lookup_external_below}),
    .has_child      (has_child),
    .child_base     (child_base),
    .child_offset   (child_offset),
    .result         (result)
  );

  logic        decode_valid;
  logic [4:0]  decode_walker;
  logic        decode_has_child;
  logic [11:0] decode_child_base;
  logic [4:0]  decode_child_offset;
  result_ref_t decode_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_walker <= lookup_walker;
    decode_has_child <= has_child;
    decode_child_base <= child_base;
    decode_child_offset <= child_offset;
    decode_result <= result;
  end

  // cycle C, child pointer and response
  // The add wraps at 12 bits.
  assign rsp.valid = decode_valid;
  assign rsp.walker = decode_walker;
  assign rsp.has_child = decode_has_child;
  assign rsp.child = decode_child_base + {7'd0, decode_child_offset};
  assign rsp.result = decode_result;

  // access checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write))
        else $error("node_bank: read and write in one cycle");
    end
  end

endmodule
