module slb_passthrough (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_keep,
  input  logic         pt_in_last,
  input  logic [1:0]   pt_in_user,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_keep,
  output logic         pt_out_last,
  output logic [1:0]   pt_out_user
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_keep;
  logic         stage1_last;
  logic [1:0]   stage1_user;
  logic         stage2_valid;

  // valid flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= pt_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    stage1_data <= pt_in_data;
    stage1_keep <= pt_in_keep;
    stage1_last <= pt_in_last;
    stage1_user <= pt_in_user;
    pt_out_data <= stage1_data;
    pt_out_keep <= stage1_keep;
    pt_out_last <= stage1_last;
    pt_out_user <= stage1_user;
  end

  assign pt_out_valid = stage2_valid & port_rst_n;

endmodule
