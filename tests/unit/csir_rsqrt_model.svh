// Reciprocal square root of the specification, {zero, k[5:0], m[15:0]}, for unit benches
function automatic [22:0] rsqrt_reference(input [39:0] x);
  int msb;
  int k;
  int shift;
  longint xq;
  longint y;
  longint y2;
  longint t;
  longint h;
  int index;
  if (x == 40'd0) begin
    return {1'b1, 6'd0, 16'd0};
  end
  msb = 39;
  while (!x[msb]) begin
    msb--;
  end
  k = msb / 2;
  shift = 2 * k - 14;
  if (shift >= 0) begin
    xq = longint'(x) >> shift;
  end else begin
    xq = longint'(x) << (-shift);
  end
  index = int'(xq >> 10);
  y = longint'($floor(32768.0 / $sqrt((index + 0.5) / 16.0) + 0.5));
  if (y > 32767) begin
    y = 32767;
  end
  for (int step = 0; step < 2; step++) begin
    y2 = (y * y) >> 15;
    t = (xq * y2) >> 14;
    h = 98304 - t;
    y = (y * h) >> 16;
    if (y > 32767) begin
      y = 32767;
    end
  end
  return {1'b0, k[5:0], y[15:0]};
endfunction
