// Strobe code of a W beat as the fill lane writes it (doc/plan.rst, section Write path): all,
// none, the one byte that is off, or the two lowest bytes that are off, which then carry the
// strobes.
function automatic logic [7:0] bench_strobe_code(input logic [15:0] strobe);
  int off_bytes[$];

  for (int b = 0; b < 16; b++) begin
    if (!strobe[b]) off_bytes.push_back(b);
  end
  if (off_bytes.size() == 0) return 8'h21;
  if (off_bytes.size() == 16) return 8'h10;
  if (off_bytes.size() == 1) return {4'(off_bytes[0]), 4'(off_bytes[0])};
  return {4'(off_bytes[0]), 4'(off_bytes[1])};
endfunction

function automatic logic [15:0] bench_strobe_decode(input logic [127:0] data, input logic [7:0] code);
  int first;
  int second;

  first = code[7:4];
  second = code[3:0];
  if (first > second) return second[0] ? 16'hFFFF : 16'h0000;
  if (first == second) return ~(16'd1 << first);
  return {data[second*8 +: 8], data[first*8 +: 8]};
endfunction
