module half_load_tb;
  logic clk = 0;
  logic load = 0;
  logic half = 0;
  logic [95:0] data = '0;
  wire [191:0] samples;
  int errors = 0;

  half_load dut (.clk(clk), .load(load), .half(half), .data(data), .samples(samples));

  always #1 clk = ~clk;

  task automatic write_half(input logic which, input logic [95:0] value);
    @(negedge clk);
    load = 1;
    half = which;
    data = value;
    @(negedge clk);
    load = 0;
  endtask

  initial begin
    write_half(0, {3{32'h1111_2222}});
    write_half(1, {3{32'h3333_4444}});
    if (samples !== {{3{32'h3333_4444}}, {3{32'h1111_2222}}}) begin
      $display("samples %h", samples);
      errors++;
    end
    write_half(0, {3{32'h5555_6666}});
    if (samples !== {{3{32'h3333_4444}}, {3{32'h5555_6666}}}) begin
      $display("samples %h", samples);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
