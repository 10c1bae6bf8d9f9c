// Shared types and index maps

package mmse_pkg;

  // Element operations
  localparam logic [2:0] OP_MAC  = 3'd1;
  localparam logic [2:0] OP_FW   = 3'd2;
  localparam logic [2:0] OP_FL   = 3'd3;
  localparam logic [2:0] OP_PRE  = 3'd4;
  localparam logic [2:0] OP_DIAG = 3'd5;

  // Element sources
  localparam logic [2:0] SRC_NONE  = 3'd0;
  localparam logic [2:0] SRC_STAGE = 3'd1;
  localparam logic [2:0] SRC_COV   = 3'd2;
  localparam logic [2:0] SRC_INV   = 3'd3;
  localparam logic [2:0] SRC_WGT   = 3'd4;
  localparam logic [2:0] SRC_IDENT = 3'd5;
  localparam logic [2:0] SRC_ZERO  = 3'd6;

  // Operand modes of a multiply-accumulate element
  localparam logic [1:0] MODE_ELEM  = 2'd0;
  localparam logic [1:0] MODE_APPLY = 2'd1;
  localparam logic [1:0] MODE_ACC   = 2'd2;

  // Result destinations
  localparam logic [2:0] DEST_OUT    = 3'd1;
  localparam logic [2:0] DEST_COVWB  = 3'd2;
  localparam logic [2:0] DEST_UM     = 3'd3;
  localparam logic [2:0] DEST_XU     = 3'd4;
  localparam logic [2:0] DEST_WMEAS  = 3'd5;
  localparam logic [2:0] DEST_WWRITE = 3'd6;
  localparam logic [2:0] DEST_XMEAS  = 3'd7;

  // SRAM targets of a write-back
  localparam logic [1:0] TGT_COV0 = 2'd0;
  localparam logic [1:0] TGT_COV1 = 2'd1;
  localparam logic [1:0] TGT_INV  = 2'd2;
  localparam logic [1:0] TGT_WGT  = 2'd3;

  // Ring entry kinds
  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_ACC    = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  // Weight SRAM scratch areas
  localparam logic [7:0] WGT_UM_BASE    = 8'd192;
  localparam logic [7:0] WGT_FIRST_BASE = 8'd224;

  // Context of a sum, read when it leaves the lanes
  typedef struct packed {
    logic [2:0] dest;
    logic [7:0] shift;
    logic [1:0] width;
    logic [1:0] target;
    logic [7:0] addr;
    logic [3:0] row;
    logic       group;
    logic       zero;
    logic       flag;
    logic       tlast;
    logic       test;
    logic [1:0] scale;
  } ctx_t;

  // One element of a pass
  typedef struct packed {
    logic       valid;
    logic [2:0] op;
    logic [2:0] src;
    logic [3:0] slot;
    logic       conj;
    logic       diag;
    logic       anorm;
    logic [1:0] mode;
    logic       first;
    logic       last;
    logic       preload;
    logic [3:0] idx;
    logic [2:0] lane;
    logic [4:0] pass;
    ctx_t       ctx;
  } cmd_t;

  // Ring entry tags, bits 255:192 of the low staging word
  typedef struct packed {
    logic [2:0] unused_high;
    logic [4:0] gain;
    logic [7:0] mask;
    logic [7:0] prb_count;
    logic [7:0] prb_start;
    logic [18:0] unused_low;
    logic       forget;
    logic       column_last;
    logic [2:0] layer;
    logic [3:0] subband;
    logic       out_of_range;
    logic       tlast;
    logic [1:0] kind;
  } tags_t;

  // Covariance entry of (i, j), i <= j. Lane l of accumulation pass p holds entry 8p + l,
  // which walks row l and then row 15 - l, so that every lane needs only two A beams.
  function automatic logic [7:0] cov_entry(input logic [3:0] i, input logic [3:0] j);
    logic [2:0] lane;
    logic [4:0] pass;
    if (!i[3]) begin
      lane = i[2:0];
      pass = 5'(j - i);
    end else begin
      lane = ~i[2:0];
      pass = 5'(j) + 5'd1;
    end
    return {pass, lane};
  endfunction

  // Inverse triangle entry of (i, j), i <= j: columns 0 to 7 first, then 8 to 15, each row by row
  function automatic int tri_entry(input int row, input int column);
    if (column < 8) begin
      return 8 * row - (row * (row - 1)) / 2 + column - row;
    end else if (row <= 8) begin
      return 36 + 8 * row + column - 8;
    end
    return 136 - ((16 - row) * (17 - row)) / 2 + column - row;
  endfunction

  // Word and slot of each inverse triangle entry (i, j), ten entries a word, indexed by {i, j}
  function automatic logic [2047:0] tri_places();
    logic [2047:0] places;
    int entry;
    places = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = i; j < 16; j++) begin
        entry = tri_entry(i, j);
        places[8*(16*i+j) +: 8] = {4'(entry / 10), 4'(entry % 10)};
      end
    end
    return places;
  endfunction

  localparam logic [2047:0] TRI_PLACES = tri_places();

  // Word of the inverse triangle and of the covariance for every ordered pair {u, v}
  function automatic logic [1023:0] pair_tri_words();
    logic [1023:0] words;
    int low;
    int high;
    for (int u = 0; u < 16; u++) begin
      for (int v = 0; v < 16; v++) begin
        low = (u < v) ? u : v;
        high = (u < v) ? v : u;
        words[4*(16*u+v) +: 4] = 4'(tri_entry(low, high) / 10);
      end
    end
    return words;
  endfunction

  function automatic logic [1535:0] pair_cov_words();
    logic [1535:0] words;
    for (int u = 0; u < 16; u++) begin
      for (int v = 0; v < 16; v++) begin
        words[6*(16*u+v) +: 6] = 6'(((u < v) ? cov_entry(4'(u), 4'(v)) : cov_entry(4'(v), 4'(u))) >> 2);
      end
    end
    return words;
  endfunction

  localparam logic [1023:0] PAIR_TRI_WORDS = pair_tri_words();
  localparam logic [1535:0] PAIR_COV_WORDS = pair_cov_words();

endpackage
