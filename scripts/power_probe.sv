module power_probe #(parameter int COUNT = 1, parameter string FILE = "loads.txt") (
  input wire clock,
  input wire [COUNT-1:0] enable
);
  real from_ns = 0, to_ns = 1e30;
  longint cycles = 0;
  longint loads [COUNT];

  initial begin
    foreach (loads[i]) loads[i] = 0;
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
  end

  always @(posedge clock) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      for (int i = 0; i < COUNT; i++) loads[i] += longint'(enable[i] === 1'b1);
    end
  end

  final begin
    int file = $fopen(FILE, "w");
    $fdisplay(file, "cycles %0d", cycles);
    for (int i = 0; i < COUNT; i++) $fdisplay(file, "%0d %0d", i, loads[i]);
    $fclose(file);
  end
endmodule
