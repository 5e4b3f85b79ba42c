// Strobe code of a W beat as the port hands it to the fill lanes (doc/plan.rst, section Write
// path): all, none, the one byte that is off, or the two lowest bytes that are off, into which
// the lane then writes the strobes.
function automatic void bench_strobe_code(input logic [15:0] strobe, output logic [7:0] code, output logic spread);
  int off_bytes[$];

  for (int b = 0; b < 16; b++) begin
    if (!strobe[b]) off_bytes.push_back(b);
  end
  spread = 0;
  if (off_bytes.size() == 0) begin
    code = 8'h21;
  end else if (off_bytes.size() == 16) begin
    code = 8'h10;
  end else if (off_bytes.size() == 1) begin
    code = {4'(off_bytes[0]), 4'(off_bytes[0])};
  end else begin
    code = {4'(off_bytes[0]), 4'(off_bytes[1])};
    spread = 1;
  end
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

// The port hands on its W beat unchanged, with the code of its strobes.
function automatic bit bench_beat_matches(input logic [127:0] data, input logic [15:0] strobe, input logic [7:0] code,
                                          input logic spread, input logic [127:0] expected_data,
                                          input logic [15:0] expected_strobe);
  logic [7:0] expected_code;
  logic expected_spread;

  bench_strobe_code(expected_strobe, expected_code, expected_spread);
  return data === expected_data && strobe === expected_strobe && code === expected_code && spread === expected_spread;
endfunction
