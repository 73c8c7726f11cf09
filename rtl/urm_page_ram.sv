// Page memory, one 512x32 SRAM per lane
module urm_page_ram
  import urm_pkg::*;
(
  input  logic clk,
  input  logic [LANES-1:0] write_enable,
  input  logic [LANES-1:0][LANE_ADDR_W-1:0] write_address,
  input  logic [LANES-1:0][31:0] write_data,
  input  logic [LANES-1:0] read_enable,
  input  logic [LANES-1:0][LANE_ADDR_W-1:0] read_address,
  output logic [LANES-1:0][31:0] read_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0(clk),
      .csb0(!write_enable[lane]),
      .web0(1'b0),
      .wmask0(4'hf),
      .addr0(write_address[lane]),
      .din0(write_data[lane]),
      .dout0(),
      .clk1(clk),
      .csb1(!read_enable[lane]),
      .addr1(read_address[lane]),
      .dout1(read_data[lane])
    );
  end

endmodule
