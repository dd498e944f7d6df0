// Cell construction for the testbench

package cqm_cells_pkg;
  import cqm_model_pkg::cell_data_t;

  // Errors put into a cell
  localparam int ERR_NONE = 0;
  localparam int ERR_HEADER_PARITY = 1;
  localparam int ERR_HEADER_FIRST = 2;
  localparam int ERR_PAYLOAD_PARITY = 3;
  localparam int ERR_PAYLOAD_FIRST = 4;

  typedef struct {
    cell_data_t beats;
    bit [6:0] first;
    int gap;
  } tx_cell_t;

  // Static methods keep one compiled copy however often the bench calls them
  class cells;

    static function logic [7:0] odd_parity(logic [63:0] word);
      logic [7:0] p;
      for (int i = 0; i < 8; i++)
        p[i] = ~^word[8*i +: 8];
      return p;
    endfunction

    static function tx_cell_t make(int circuit, int unsigned pti, bit clp, int error_kind, int error_beat,
                                   int unsigned serial);
      tx_cell_t t;
      logic [63:0] word;
      int flip_bit;
      int data_bit;
      word[9:0] = circuit;
      word[31:10] = serial;
      word[32] = clp;
      word[35:33] = pti;
      word[63:36] = $urandom();
      t.beats[0] = {odd_parity(word), word};
      for (int b = 1; b < 7; b++) begin
        word = {$urandom(), $urandom()};
        t.beats[b] = {odd_parity(word), word};
      end
      t.first = 7'b000_0001;
      t.gap = 0;
      flip_bit = $urandom_range(7, 0);
      data_bit = $urandom_range(63, 0);
      case (error_kind)
        ERR_HEADER_PARITY: t.beats[0][64 + flip_bit] = !t.beats[0][64 + flip_bit];
        ERR_HEADER_FIRST: t.first[0] = 1'b0;
        ERR_PAYLOAD_PARITY: begin
          if (data_bit < 32)
            t.beats[error_beat][64 + flip_bit] = !t.beats[error_beat][64 + flip_bit];
          else
            t.beats[error_beat][data_bit] = !t.beats[error_beat][data_bit];
        end
        ERR_PAYLOAD_FIRST: t.first[error_beat] = 1'b1;
        default: ;
      endcase
      return t;
    endfunction

    static function bit chance(int percent);
      if (percent >= 100)
        return 1;
      if (percent <= 0)
        return 0;
      return $urandom_range(99, 0) < percent;
    endfunction

  endclass

endpackage
