module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Nothing is initialised: a gate-level run fills the array, and a four-state run reads x before a write.
  logic [255:0] memory [0:63];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  // ACCESS
  // A write cycle leaves rd_out unchanged.
  always @(posedge clk) begin
    logic [255:0] old_word;
    logic [255:0] new_word;
    int row;
    row = int'(addr_in);
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      old_word = memory[addr_in];
      new_word = wd_in;
      if (sram_fault_pkg::selected(path)) begin
        new_word = sram_fault_pkg::stored_word(row, old_word, new_word);
        if (sram_fault_pkg::coupling_excited(row, old_word, new_word)) begin
          if (sram_fault_pkg::fault_row == row) begin
            new_word[sram_fault_pkg::fault_bit] = sram_fault_pkg::coupled_value(new_word[sram_fault_pkg::fault_bit]);
          end
          else begin
            memory[sram_fault_pkg::fault_row][sram_fault_pkg::fault_bit] <= sram_fault_pkg::coupled_value(memory[sram_fault_pkg::fault_row][sram_fault_pkg::fault_bit]);
          end
        end
      end
      memory[addr_in] <= new_word;
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (sram_fault_pkg::selected(path)) begin
        rd_out <= sram_fault_pkg::read_word(row, memory[addr_in]);
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
