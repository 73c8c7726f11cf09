// urm instance with a running scan clock and idle stream and register inputs

localparam real SCAN_PERIOD = 50.0;

logic scan_clk = 1'b0;

initial begin : scan_clock
  forever begin
    #(SCAN_PERIOD / 2.0);
    scan_clk = ~scan_clk;
  end
end

wire s0_axis_tready;
wire s1_axis_tready;
wire s2_axis_tready;
wire s3_axis_tready;
wire m_axis_tvalid;
wire [127:0] m_axis_tdata;
wire [15:0] m_axis_tkeep;
wire m_axis_tlast;
wire [12:0] m_axis_tuser;
wire s_axil_awready;
wire s_axil_wready;
wire s_axil_bvalid;
wire [1:0] s_axil_bresp;
wire s_axil_arready;
wire s_axil_rvalid;
wire [31:0] s_axil_rdata;
wire [1:0] s_axil_rresp;
wire [7:0] scan_out;

urm dut (
  .clk_core(clk_core),
  .clk_cfg(clk_cfg),
  .clk_up(clk_up),
  .scan_clk(scan_clk),
  .rst_core_n(rst_core_n),
  .rst_cfg_n(rst_cfg_n),
  .rst_up_n(rst_up_n),
  .s0_axis_tvalid(1'b0),
  .s0_axis_tready(s0_axis_tready),
  .s0_axis_tdata(32'h0),
  .s0_axis_tkeep(4'h0),
  .s0_axis_tlast(1'b0),
  .s0_axis_tuser(12'h0),
  .s1_axis_tvalid(1'b0),
  .s1_axis_tready(s1_axis_tready),
  .s1_axis_tdata(32'h0),
  .s1_axis_tkeep(4'h0),
  .s1_axis_tlast(1'b0),
  .s1_axis_tuser(12'h0),
  .s2_axis_tvalid(1'b0),
  .s2_axis_tready(s2_axis_tready),
  .s2_axis_tdata(32'h0),
  .s2_axis_tkeep(4'h0),
  .s2_axis_tlast(1'b0),
  .s2_axis_tuser(12'h0),
  .s3_axis_tvalid(1'b0),
  .s3_axis_tready(s3_axis_tready),
  .s3_axis_tdata(32'h0),
  .s3_axis_tkeep(4'h0),
  .s3_axis_tlast(1'b0),
  .s3_axis_tuser(12'h0),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tkeep(m_axis_tkeep),
  .m_axis_tlast(m_axis_tlast),
  .m_axis_tuser(m_axis_tuser),
  .s_axil_awvalid(1'b0),
  .s_axil_awready(s_axil_awready),
  .s_axil_awaddr(12'h0),
  .s_axil_wvalid(1'b0),
  .s_axil_wready(s_axil_wready),
  .s_axil_wdata(32'h0),
  .s_axil_wstrb(4'h0),
  .s_axil_bvalid(s_axil_bvalid),
  .s_axil_bready(1'b1),
  .s_axil_bresp(s_axil_bresp),
  .s_axil_arvalid(1'b0),
  .s_axil_arready(s_axil_arready),
  .s_axil_araddr(12'h0),
  .s_axil_rvalid(s_axil_rvalid),
  .s_axil_rready(1'b1),
  .s_axil_rdata(s_axil_rdata),
  .s_axil_rresp(s_axil_rresp),
  .scan_in(scan_in),
  .scan_out(scan_out),
  .scan_en(scan_en),
  .test_mode(test_mode)
);
