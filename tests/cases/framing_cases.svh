// A run of words taken from one good page, continuing where the previous run stopped
typedef struct {
  int  count;
  bit  first_on_start;
  bit  last_on_end;
  bit  restart;       // take words from word 0 again
} framing_run_t;

localparam int FRAMING_CASES = 11;

function automatic void framing_case(int index, ref framing_run_t runs [$]);
  runs.delete();
  case (index)
    // No pg_first
    0: runs.push_back('{128, 0, 1, 1});
    // pg_first twice, a 40-word page and then a good one
    1: begin
      runs.push_back('{40, 1, 0, 1});
      runs.push_back('{128, 1, 1, 1});
    end
    // Shorter than 128 words
    2: runs.push_back('{100, 1, 1, 1});
    // Longer than 128 words
    3: runs.push_back('{150, 1, 1, 1});
    // pg_last early, then the rest of the page without pg_first
    4: begin
      runs.push_back('{11, 1, 1, 1});
      runs.push_back('{117, 0, 1, 0});
    end
    // One word with pg_first and pg_last
    5: runs.push_back('{1, 1, 1, 1});
    // A lone pg_last with no page open
    6: runs.push_back('{1, 0, 1, 1});
    // 127 words, then pg_first starts a good page
    7: begin
      runs.push_back('{127, 1, 0, 1});
      runs.push_back('{128, 1, 1, 1});
    end
    // 128 words without pg_last, closed by the next pg_first
    8: begin
      runs.push_back('{128, 1, 0, 1});
      runs.push_back('{128, 1, 1, 1});
    end
    // 129 words, pg_last on the last
    9: runs.push_back('{129, 1, 1, 1});
    // 127 words, then one word with pg_first and pg_last
    10: begin
      runs.push_back('{127, 1, 0, 1});
      runs.push_back('{1, 1, 1, 0});
    end
    default: ;
  endcase
endfunction
