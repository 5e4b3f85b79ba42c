module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Nothing is initialised: a gate-level run fills the array, and a four-state run reads x before a write.
  logic [63:0] memory [0:127];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  // WRITE
  always @(posedge wclk) begin
    logic [63:0] old_word;
    logic [63:0] new_word;
    int row;
    if (wen_in === 1'b1) begin
      row = int'(waddr_in);
      old_word = memory[waddr_in];
      new_word = (old_word & ~wmask_in) | (wdata_in & wmask_in);
      if (sram_fault_pkg::selected(path)) begin
        new_word = 64'(sram_fault_pkg::stored_word(row, 256'(old_word), 256'(new_word)));
        if (sram_fault_pkg::coupling_excited(row, 256'(old_word), 256'(new_word))) begin
          if (sram_fault_pkg::fault_row == row) begin
            new_word[sram_fault_pkg::fault_bit] = sram_fault_pkg::coupled_value(new_word[sram_fault_pkg::fault_bit]);
          end
          else begin
            memory[sram_fault_pkg::fault_row][sram_fault_pkg::fault_bit] <= sram_fault_pkg::coupled_value(memory[sram_fault_pkg::fault_row][sram_fault_pkg::fault_bit]);
          end
        end
      end
      memory[waddr_in] <= new_word;
    end
  end

  // READ
  // A read at the address being written returns the old word, because the array updates after the edge.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (sram_fault_pkg::selected(path)) begin
        rdata_out <= 64'(sram_fault_pkg::read_word(int'(raddr_in), 256'(memory[raddr_in])));
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
