// AND-OR crossbar of read response lanes and write responses to the ports.
module response_crossbar import madeleine_pkg::*; (
  input  rsp_beat_t [3:0]      lane,          // channel 0 lanes 0 and 1, channel 1 lanes 2 and 3
  output rsp_beat_t [7:0]      read_port_beat, // disp0 to disp3, then be0 to be3
  input  bresp_t [1:0]         channel_b,
  output bresp_t [7:0][1:0]    write_port_b   // cam0 to cam3, then be0 to be3, one per channel
);

  // READ BEATS
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      read_port_beat[r] = '0;
      for (int l = 0; l < 4; l++) begin
        if (lane[l].valid & (lane[l].port == 4'(read_port_index(r)))) begin
          read_port_beat[r] = read_port_beat[r] | lane[l];
        end
      end
    end
  end

  // WRITE RESPONSES
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int c = 0; c < 2; c++) begin
        write_port_b[w][c] = '0;
        if (channel_b[c].valid & (channel_b[c].port == 4'(write_port_index(w)))) begin
          write_port_b[w][c] = channel_b[c];
        end
      end
    end
  end

endmodule
