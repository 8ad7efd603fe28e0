typedef enum {
  STEP_GOOD_PAGE,       // a page of value tuples, argument the number of tuples
  STEP_BAD_HEADER,      // a page whose pd_lower is out of range
  STEP_FRAMING,         // a page with pg_first but without pg_last, closed by the next page
  STEP_COMMIT,          // write COMMIT and go on without waiting
  STEP_COMMIT_WAIT,     // wait until the commit has been copied
  STEP_RESULTS_STOP,    // host DMA stops taking records
  STEP_RESULTS_GO,      // host DMA takes every record
  STEP_IDLE,            // argument clk cycles
  STEP_WAIT_QUEUE,      // until every queued word has been taken
  STEP_CORE_RESET,      // 16 clk cycles, then a commit
  STEP_AXI_RESET        // 16 clk cycles
} step_kind_t;

typedef struct {
  step_kind_t kind;
  int         argument;
} step_t;

localparam int PROTOCOL_CASES = 3;

// Each case is a list of steps at the ports. Cases found by checking the slot and commit
// protocols go in as new indices, with PROTOCOL_CASES raised to match.
function automatic void protocol_case(int index, ref step_t steps [$]);
  steps.delete();
  case (index)
    // Both slots of every lane full while the result port is stopped, then a commit
    // that has to wait for the records still on their way to the merge
    0: begin
      steps.push_back('{STEP_RESULTS_STOP, 0});
      for (int i = 0; i < 12; i++) steps.push_back('{STEP_GOOD_PAGE, 120});
      steps.push_back('{STEP_IDLE, 400});
      steps.push_back('{STEP_COMMIT, 0});
      steps.push_back('{STEP_IDLE, 200});
      steps.push_back('{STEP_RESULTS_GO, 0});
      steps.push_back('{STEP_COMMIT_WAIT, 0});
      steps.push_back('{STEP_GOOD_PAGE, 8});
    end
    // Bad pages of both kinds between good ones, on every lane in turn
    1: begin
      for (int i = 0; i < 8; i++) begin
        steps.push_back('{STEP_BAD_HEADER, 0});
        steps.push_back('{STEP_FRAMING, 0});
        steps.push_back('{STEP_GOOD_PAGE, i * 16});
      end
    end
    // A commit while a bad page and a good one are on their way
    2: begin
      steps.push_back('{STEP_FRAMING, 0});
      steps.push_back('{STEP_GOOD_PAGE, 60});
      steps.push_back('{STEP_BAD_HEADER, 0});
      steps.push_back('{STEP_WAIT_QUEUE, 0});
      steps.push_back('{STEP_COMMIT, 0});
      steps.push_back('{STEP_GOOD_PAGE, 60});
      steps.push_back('{STEP_COMMIT_WAIT, 0});
      steps.push_back('{STEP_CORE_RESET, 0});
      steps.push_back('{STEP_GOOD_PAGE, 30});
      steps.push_back('{STEP_AXI_RESET, 0});
      steps.push_back('{STEP_GOOD_PAGE, 30});
    end
    default: ;
  endcase
endfunction
