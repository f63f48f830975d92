module slb_map (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         s2_valid,
  input  logic [11:0]  s2_map_index,
  input  logic         cmd_map_write,
  input  logic [7:0]   cmd_map_address,
  input  logic [127:0] cmd_data,
  input  logic         cmd_map_swap,
  output logic [7:0]   s4_engine,
  output logic         map_active
);

  logic         read0;
  logic         read1;
  logic         write0;
  logic         write1;
  logic [7:0]   address0;
  logic [7:0]   address1;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  logic [127:0] s3_word;
  logic [3:0]   s3_lane;
  logic         s3_store;

  // active map
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      map_active <= 1'b0;
    end else if (cmd_map_swap) begin
      map_active <= ~map_active;
    end
  end

  // lookups read the active store, commands write the shadow
  assign read0 = s2_valid & ~map_active;
  assign read1 = s2_valid & map_active;
  assign write0 = cmd_map_write & map_active;
  assign write1 = cmd_map_write & ~map_active;
  assign address0 = map_active ? cmd_map_address : s2_map_index[11:4];
  assign address1 = map_active ? s2_map_index[11:4] : cmd_map_address;

  slb_sram_map u_store0 (
    .clk  (clk),
    .ce   (read0 | write0),
    .we   (write0),
    .addr (address0),
    .wdata(cmd_data),
    .rdata(rdata0)
  );

  slb_sram_map u_store1 (
    .clk  (clk),
    .ce   (read1 | write1),
    .we   (write1),
    .addr (address1),
    .wdata(cmd_data),
    .rdata(rdata1)
  );

  // s3 lane and store of the read
  always_ff @(posedge clk) begin
    s3_lane <= s2_map_index[3:0];
    s3_store <= map_active;
  end

  // s4 lane select
  assign s3_word = s3_store ? rdata1 : rdata0;

  always_ff @(posedge clk) begin
    s4_engine <= s3_word[8 * s3_lane +: 8];
  end

endmodule
