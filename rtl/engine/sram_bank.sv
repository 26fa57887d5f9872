// One 256x128 anchor SRAM with its BIST collar and the scan bypass of its read data.
module sram_bank
  import engine_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  bist_command_t bist,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [127:0]  write_data,
  output logic [127:0]  read_data,
  output logic          bist_fail
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  bist_collar u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist(bist),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .ram_read_data(read_data),
    .fail(bist_fail)
  );

  fakeram_256x128 u_ram (
    .rd_out(ram_read_data),
    .addr_in(ram_address),
    .we_in(ram_write),
    .wd_in(ram_write_data),
    .clk(clk),
    .ce_in(ram_enable)
  );

  // SCAN BYPASS
  // The collar compares the bypassed data too, so that its fail flag never
  // captures the SRAM's unknown output in scan.
  assign read_data = scan_mode ? ram_write_data : ram_read_data;

endmodule
