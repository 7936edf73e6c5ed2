// In-order queue of requests that wait for a fill, a materialization or an older request to their page.
module zpe_wait_queue
  import zpe_pkg::*;
#(
  localparam int INDEX_WIDTH = $clog2(WAIT_DEPTH),
  localparam int COUNT_WIDTH = $clog2(WAIT_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // request leaving R for the queue
  input  logic                   load,
  input  logic                   push,
  input  request_t               push_request,
  input  logic [511:0]           push_data,
  input  logic [1:0]             push_need,

  // match of the request at R against the queue, compared while it is at P
  input  logic [24:0]            p_page,
  input  logic                   r_same_page,
  input  logic                   r_same_set,
  input  logic                   r_miss,                // request at R missed, or hit only after D
  input  logic                   r_head_replay,
  output logic                   r_join,

  // outcome of the head's replay at R
  input  logic                   head_done,
  input  logic                   head_wait,
  input  logic                   head_again,
  input  logic [1:0]             head_need,
  input  logic                   engine_done,

  // replay of the head into S
  output logic                   replay_valid,
  output request_t               replay_request,
  output logic [511:0]           replay_data,
  input  logic                   replay_taken,

  output logic [COUNT_WIDTH-1:0] used,
  output logic [COUNT_WIDTH-1:0] reads,
  output logic                   active
);

  typedef enum logic [1:0] {
    HEAD_REPLAY,
    HEAD_IN_FLIGHT,
    HEAD_ENGINE
  } head_state_t;

  logic [WAIT_DEPTH-1:0]  valid;
  request_t               requests [WAIT_DEPTH];
  logic [24:0]            pages [WAIT_DEPTH];
  logic [WAIT_DEPTH-1:0]  is_read;
  logic [511:0]           data [WAIT_DEPTH];
  logic [1:0]             needs [WAIT_DEPTH];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  head_state_t            head_state;

  // MATCH
  // A later request joins behind an entry for its page, or behind a fill of its leaf set if
  // it misses the leaf cache too, or hits only through an install made after its D stage.
  // One that hit at D and still hits, and a MemInv, which reads no leaf, are decided at
  // once, so that an elided read keeps its latency.
  // Pages are compared a cycle early, at P. An entry pushed on the last edge was the request
  // at R then, so the pipeline's own compare with it is used instead.
  logic [WAIT_DEPTH-1:0] page_near;
  logic [WAIT_DEPTH-1:0] set_near;
  logic [WAIT_DEPTH-1:0] fresh;
  logic [WAIT_DEPTH-1:0] same_page;
  logic [WAIT_DEPTH-1:0] same_set;
  logic [WAIT_DEPTH-1:0] hits;

  always_ff @(posedge clk) begin
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      page_near[e] <= (pages[e] == p_page);
      set_near[e] <= (pages[e][12:5] == p_page[12:5]);
      fresh[e] <= push && (tail == INDEX_WIDTH'(e));
    end
  end

  always_comb begin
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      same_page[e] = fresh[e] ? r_same_page : page_near[e];
      same_set[e] = fresh[e] ? r_same_set : set_near[e];
      hits[e] = valid[e] && !(r_head_replay && (head == INDEX_WIDTH'(e))) &&
                (same_page[e] || ((needs[e] == NEED_FILL) && same_set[e] && r_miss));
    end
  end

  assign r_join = |hits;

  // HEAD
  // The replayed entry is copied into registers a cycle ahead, since its 512-bit data feeds
  // the S stage registers across the block. A new head is therefore replayed no earlier than
  // a cycle after it has moved.
  logic [WAIT_DEPTH-1:0] head_select;                   // one-hot copy of the head
  logic                  head_moved;
  request_t              head_request;
  logic [511:0]          head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= WAIT_DEPTH'(1);
      head_moved <= 1'b0;
    end else begin
      head_select <= ({head_select[WAIT_DEPTH-2:0], head_select[WAIT_DEPTH-1]} & {WAIT_DEPTH{head_done}}) |
                     (head_select & {WAIT_DEPTH{!head_done}});
      head_moved <= head_done;
    end
  end

  always_comb begin
    head_request = '0;
    head_data = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      head_request = head_request | (requests[e] & {$bits(request_t){head_select[e]}});
      head_data = head_data | (data[e] & {512{head_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (used != '0) begin
      replay_request <= head_request;
      replay_data <= head_data;
    end
  end

  assign replay_valid = (|(valid & head_select)) && (head_state == HEAD_REPLAY) && !head_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_REPLAY;
    end else if (push && (used == '0)) begin
      head_state <= HEAD_ENGINE;
    end else if (head_done || head_again) begin
      head_state <= HEAD_REPLAY;
    end else if (head_wait) begin
      head_state <= HEAD_ENGINE;
    end else if (engine_done && (head_state == HEAD_ENGINE)) begin
      head_state <= HEAD_REPLAY;
    end else if (replay_taken) begin
      head_state <= HEAD_IN_FLIGHT;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (head_done) begin
        valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (push) begin
        valid[tail] <= 1'b1;
      end
      tail <= tail + INDEX_WIDTH'(push);
      used <= used + COUNT_WIDTH'(push) - COUNT_WIDTH'(head_done);
    end
  end

  // The free slot at the tail is written whenever R holds a request, so the late decision
  // to wait only sets the valid bit and moves the tail.
  always_ff @(posedge clk) begin
    if (load && (used != COUNT_WIDTH'(WAIT_DEPTH))) begin
      requests[tail] <= push_request;
      pages[tail] <= page_of(push_request.address);
      is_read[tail] <= (push_request.kind == KIND_READ);
      data[tail] <= push_data;
      needs[tail] <= push_need;
    end
    if (head_wait) begin
      needs[head] <= head_need;
    end
  end

  always_comb begin
    reads = '0;
    for (int e = 0; e < WAIT_DEPTH; e++) begin
      reads = reads + COUNT_WIDTH'(valid[e] && is_read[e]);
    end
  end

  assign active = (used != '0);

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push) || (used != COUNT_WIDTH'(WAIT_DEPTH)));
  replay_current: assert property (@(posedge clk) disable iff (!rst_n)
    !(replay_valid) || ((replay_request == head_request) && (replay_data == head_data)));
  head_one_hot: assert property (@(posedge clk) disable iff (!rst_n) head_select == (WAIT_DEPTH'(1) << head));
  one_source: assert property (@(posedge clk) disable iff (!rst_n) !(push && (head_done || head_wait || head_again)));

endmodule
