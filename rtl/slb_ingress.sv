module slb_ingress
  import slb_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  port_rst_n,
  input  logic                  desc_tvalid,
  input  logic [DESC_WIDTH-1:0] desc_tdata,
  output logic                  desc_tready,
  input  logic                  ingress_allow,
  input  logic                  cfg_enable,
  output logic                  s0_valid,
  output logic [DESC_WIDTH-1:0] s0_desc
);

  logic ready;
  logic accept;

  // the reset gate drops desc_tready with rst_n, before any edge
  assign desc_tready = ready & port_rst_n;
  assign accept = desc_tvalid & desc_tready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      ready <= cfg_enable & ingress_allow;
      s0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_desc <= desc_tdata;
    end
  end

endmodule
