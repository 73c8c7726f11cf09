// Context memory, one 256x32 macro per bank
module urm_context_ram
  import urm_pkg::*;
(
  input  logic clk,
  input  logic [BANKS-1:0] write_enable,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0] write_address,
  input  logic [BANKS-1:0][31:0] write_data,
  input  logic [BANKS-1:0] read_enable,
  input  logic [BANKS-1:0][BANK_ADDR_W-1:0] read_address,
  output logic [BANKS-1:0][31:0] read_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0(clk),
      .csb0(!write_enable[bank]),
      .web0(1'b0),
      .wmask0(4'hf),
      .addr0(write_address[bank]),
      .din0(write_data[bank]),
      .dout0(),
      .clk1(clk),
      .csb1(!read_enable[bank]),
      .addr1(read_address[bank]),
      .dout1(read_data[bank])
    );
  end

endmodule
