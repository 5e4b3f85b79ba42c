// W beat as a port hands it to the fill lanes: the strobe code of doc/plan.rst, section
// Write path, with the strobes of a half that has two or more bytes off written into its
// two lowest such bytes.
function automatic void bench_strobe_code(input logic [127:0] data, input logic [15:0] strobe,
                                          output logic [127:0] coded_data, output logic [7:0] code);
  int off_bytes[$];

  coded_data = data;
  for (int b = 0; b < 16; b++) begin
    if (!strobe[b]) off_bytes.push_back(b);
  end
  if (off_bytes.size() == 0) begin
    code = 8'h21;
  end else if (off_bytes.size() == 16) begin
    code = 8'h10;
  end else if (off_bytes.size() == 1) begin
    code = {4'(off_bytes[0]), 4'(off_bytes[0])};
  end else begin
    code = {4'(off_bytes[0]), 4'(off_bytes[1])};
    coded_data[off_bytes[0]*8 +: 8] = strobe[7:0];
    coded_data[off_bytes[1]*8 +: 8] = strobe[15:8];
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

// The bytes that are off carry no data, so only the strobes and the bytes that are on must match.
function automatic bit bench_beat_matches(input logic [127:0] data, input logic [7:0] code,
                                          input logic [127:0] expected_data, input logic [15:0] expected_strobe);
  if ($isunknown(code) || bench_strobe_decode(data, code) !== expected_strobe) return 0;
  for (int b = 0; b < 16; b++) begin
    if (expected_strobe[b] && data[b*8 +: 8] !== expected_data[b*8 +: 8]) return 0;
  end
  return 1;
endfunction
