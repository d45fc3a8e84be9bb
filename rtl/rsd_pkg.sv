// Shared types and sizes of the Sittella-RSD core.
package rsd_pkg;

  // SIZES
  localparam int QUEUE_DEPTH  = 9;   // vote queue entries per bank, nearest 30,000 logic cells
  localparam int RETIRE_DEPTH = 4;   // retire buffer entries per bank in the score path
  localparam int LIST_SIZE    = 32;  // candidate list entries

  // FRAME SETTINGS
  typedef struct packed {
    logic        dump;
    logic [7:0]  lines_m1;
    logic [7:0]  t_red;
    logic [7:0]  t_blue;
    logic [10:0] min_mag;
    logic [4:0]  k3;
    logic [4:0]  k5;
    logic [4:0]  k7;
    logic [11:0] score_thr;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    dump:      1'b0,
    lines_m1:  8'd63,
    t_red:     8'd120,
    t_blue:    8'd120,
    min_mag:   11'd96,
    k3:        5'd8,
    k5:        5'd10,
    k7:        5'd10,
    score_thr: 12'd64
  };

  // PIXEL RECORD, pix_front to vote_gen
  typedef struct packed {
    logic       frame;      // frame bit
    logic       first;      // first pixel of a frame
    logic       cut;        // this pixel cut the previous frame short
    logic [7:0] cut_line;   // last line yl of the cut frame
    logic       line_end;   // x == 255
    logic [7:0] line;       // y of this pixel
    logic       frame_end;  // x == 255 and y == H - 1
    logic       pass;       // gradient passes, fields below valid
    logic [7:0] xs;
    logic [7:0] ys;
    logic [3:0] sector;     // 0 to 11
    logic [4:0] weight;
  } pix_rec_t;

  // BANK QUEUE ENTRY, vote_gen to vote_bank
  typedef struct packed {
    logic       marker;     // row-close marker, else vote
    logic       frame;
    logic [8:0] address;    // vote: {ring, p[5:1]}; marker: {ring, 5'd0}
    logic       half;       // vote: cell in bits 31:16
    logic       negative;   // vote: sign
    logic [4:0] weight;     // vote
    logic [6:0] row;        // marker: cell row in its frame
    logic       last;       // marker: last row of its frame
  } bank_entry_t;

  // RETIRED WORD, vote_bank to score_path
  typedef struct packed {
    logic        frame;
    logic [6:0]  row;
    logic        last;      // last row of its frame
    logic [4:0]  index;     // word index p[5:1] within the bank
    logic [31:0] data;
  } retire_t;

  // CELL SCORE, score_path to nms
  typedef struct packed {
    logic        frame;
    logic [6:0]  row;
    logic [6:0]  column;
    logic        last;      // cell of the frame's last row
    logic [1:0]  radius;
    logic [11:0] score;
  } cell_t;

  // DUMP RECORD, score_path to cand_list
  typedef struct packed {
    logic        frame;
    logic        last;      // last record of its frame
    logic [31:0] data;
  } dump_t;

  // SURVIVOR, nms to cand_list
  typedef struct packed {
    logic        frame;
    logic        frame_end; // no survivor: the frame's last cell has passed
    logic [6:0]  row;
    logic [6:0]  column;
    logic [1:0]  radius;
    logic [11:0] score;
  } survivor_t;

endpackage
