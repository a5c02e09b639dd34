// Single-port 256x128 SRAM, read data one cycle after the address
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The chip enable is held low during scan shift, because the request
  // registers take arbitrary values then and would overwrite the words. This
  // AND is the only gate allowed on the cycle A path to the macro pin.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
