package sram_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_AT_0,
    FAULT_STUCK_AT_1,
    FAULT_TRANSITION_UP,     // a 0 to 1 write leaves the cell at 0
    FAULT_TRANSITION_DOWN,   // a 1 to 0 write leaves the cell at 1
    FAULT_COUPLING_INVERT,   // an aggressor transition inverts the victim
    FAULT_COUPLING_FORCE     // an aggressor transition writes coupling_value into the victim
  } fault_kind_t;

  // SETTINGS
  fault_kind_t fault_kind = FAULT_NONE;
  string fault_instance = "";   // any part of the model's hierarchical name, such as "u_write_buffer_1.gen_ram[0]"
  int fault_row = 0;            // victim cell
  int fault_bit = 0;
  int aggressor_row = 0;        // coupling faults only
  int aggressor_bit = 0;
  bit aggressor_rising = 1'b1;  // 1: the aggressor's 0 to 1 transition acts, 0: its 1 to 0 transition
  bit coupling_value = 1'b0;

  // Number of times the fault changed a stored or read bit, so a bench can see that it was excited
  int fault_hits = 0;

  // SELECTION
  function automatic bit path_contains(string path, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit selected(string path);
    if (fault_kind == FAULT_NONE) begin
      return 1'b0;
    end
    return path_contains(path, fault_instance);
  endfunction

  // WRITE EFFECTS
  // Word stored at row after a write of new_word over old_word; stuck-at and transition faults of the victim.
  function automatic logic [255:0] stored_word(int row, logic [255:0] old_word, logic [255:0] new_word);
    logic [255:0] result;
    result = new_word;
    if (row == fault_row) begin
      case (fault_kind)
        FAULT_STUCK_AT_0: begin
          if (new_word[fault_bit] !== 1'b0) begin
            fault_hits++;
          end
          result[fault_bit] = 1'b0;
        end
        FAULT_STUCK_AT_1: begin
          if (new_word[fault_bit] !== 1'b1) begin
            fault_hits++;
          end
          result[fault_bit] = 1'b1;
        end
        FAULT_TRANSITION_UP: begin
          if (old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
            result[fault_bit] = 1'b0;
            fault_hits++;
          end
        end
        FAULT_TRANSITION_DOWN: begin
          if (old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0) begin
            result[fault_bit] = 1'b1;
            fault_hits++;
          end
        end
        default: begin
        end
      endcase
    end
    return result;
  endfunction

  // True when this write makes the aggressor cell take its acting transition
  function automatic bit coupling_excited(int row, logic [255:0] old_word, logic [255:0] new_word);
    if (fault_kind != FAULT_COUPLING_INVERT && fault_kind != FAULT_COUPLING_FORCE) begin
      return 1'b0;
    end
    if (row != aggressor_row) begin
      return 1'b0;
    end
    if (aggressor_rising) begin
      return old_word[aggressor_bit] === 1'b0 && new_word[aggressor_bit] === 1'b1;
    end
    return old_word[aggressor_bit] === 1'b1 && new_word[aggressor_bit] === 1'b0;
  endfunction

  // Victim value after an excited coupling fault
  function automatic logic coupled_value(logic victim);
    fault_hits++;
    if (fault_kind == FAULT_COUPLING_INVERT) begin
      return ~victim;
    end
    return coupling_value;
  endfunction

  // READ EFFECTS
  function automatic logic [255:0] read_word(int row, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (row == fault_row && fault_kind == FAULT_STUCK_AT_0) begin
      if (word[fault_bit] !== 1'b0) begin
        fault_hits++;
      end
      result[fault_bit] = 1'b0;
    end
    if (row == fault_row && fault_kind == FAULT_STUCK_AT_1) begin
      if (word[fault_bit] !== 1'b1) begin
        fault_hits++;
      end
      result[fault_bit] = 1'b1;
    end
    return result;
  endfunction

endpackage
