// Request pipeline from S to R with the metadata cache, pattern table and tracker it reads.
module zpe_pipeline
  import zpe_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_active,
  input  logic [7:0]                 init_row,
  input  logic                       elide_ok,

  // entry into S
  input  logic                       s_in_valid,
  input  request_t                   s_in_request,
  input  logic [511:0]               s_in_data,
  input  logic                       s_in_replay,

  // wait queue
  output logic                       r_occupied,
  output logic [24:0]                r_page,
  output logic                       r_same_page,
  output logic                       r_same_set,
  output logic                       r_miss,
  output logic                       r_head_replay,
  input  logic                       r_join,
  input  logic                       queue_empty,
  output logic                       wait_push,
  output request_t                   wait_request,
  output logic [511:0]               wait_data,
  output logic [1:0]                 wait_need,
  output logic                       head_done,
  output logic                       head_wait,
  output logic                       head_again,

  // fill engine and materializer
  output logic                       fill_start,
  output logic                       materialize_start,
  output logic                       materialize_zero,
  output logic [127:0]               materialize_pattern,
  input  logic                       fill_row_valid,
  input  logic [63:0]                fill_row,
  input  logic                       result_valid,
  input  logic                       result_granted,

  // free queue
  output logic [24:0]                d_page,
  output logic                       d_write,
  output logic [24:0]                p_page,
  output logic                       p_write,
  input  logic                       p_free_queued,
  output logic                       free_push,
  output logic                       cancel,

  // host DRAM command
  output logic                       host_push,
  output logic                       host_write,
  output logic [30:0]                host_address,
  output logic [15:0]                host_tag,
  output logic [511:0]               host_data,
  output logic [63:0]                host_mask,

  // responses
  output logic                       synth_push,
  output logic                       synth_expected,
  output logic [1:0]                 expected_kind,
  output logic [127:0]               expected_pattern,
  output logic [15:0]                synth_tag,
  output logic [1:0]                 synth_kind,
  output logic [127:0]               synth_pattern,
  output logic                       ndr_push,
  output logic [15:0]                ndr_tag,

  // background commands
  output logic                       clear_push,
  output logic [15:0]                clear_region,
  output logic                       write_back_push,
  output logic [19:0]                write_back_block,
  output logic [63:0]                write_back_row,

  // counters
  output logic                       count_zero,
  output logic                       count_pattern,
  output logic                       count_pattern_full,
  output logic                       count_cancelled,

  // status for admission and clock gating
  output logic [3:0]                 table_writes,
  output logic [2:0]                 in_flight,
  output logic [3:0]                 row_free,
  output logic [3:0]                 tag_free,
  output logic [3:0]                 pattern_free,
  output logic [3:0]                 summary_free,
  output logic                       stalled,
  output logic                       pending,
  output logic                       active
);

  localparam int N = TRACKER_ENTRIES;

  // EVENT OF THE LAST EDGE
  event_t      ev;
  logic [63:0] ev_row;

  // Row written by the event
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (ev.fill_valid) begin
        ev_row[2 * i +: 2] = ev.row_base[2 * i +: 2];
      end else if (ev.index_select[i]) begin
        ev_row[2 * i +: 2] = ev.state;
      end else if (ev.tag_valid) begin
        ev_row[2 * i +: 2] = STATE_BACKED;
      end else begin
        ev_row[2 * i +: 2] = ev.row_base[2 * i +: 2];
      end
    end
  end

  // How a request relates to the one at R a cycle earlier, whose decision is the event it
  // meets. Comparing on the way in keeps the address compares out of the decision paths.
  typedef struct packed {
    logic region;
    logic set;
    logic leaf_tag;
    logic pattern_set;
    logic pattern_tag;
    logic page;
    logic pattern;
  } near_t;

  function automatic near_t near_of(input logic [24:0] older_page, input logic [127:0] older_pattern,
                                    input logic [24:0] page, input logic [127:0] line_pattern);
    near_t n;
    n.region = (older_page[24:9] == page[24:9]);
    n.set = (older_page[12:5] == page[12:5]);
    n.leaf_tag = (older_page[24:13] == page[24:13]);
    n.pattern_set = (older_page[7:0] == page[7:0]);
    n.pattern_tag = (older_page[24:8] == page[24:8]);
    n.page = (older_page == page);
    n.pattern = (older_pattern == line_pattern);
    return n;
  endfunction

  function automatic logic tracked_entry(input logic [N-1:0] match, input logic [4:0] entry);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (match[i] && (entry == 5'(i))) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic view_t patch_view(input view_t v, input event_t e, input logic [63:0] e_row,
                                       input logic [N-1:0] match, input near_t near);
    view_t        n;
    logic [103:0] tags;
    logic [7:0]  hits;
    n = v;
    tags = v.tags;
    hits = v.hits;
    if (e.summary_valid && near.region) begin
      n.summary = 1'b1;
    end
    if (e.tag_valid && near.set) begin
      tags = (tags & ~(104'(13'h1fff) << (13 * e.way))) | (104'({1'b1, e.leaf_tag}) << (13 * e.way));
      hits[e.way] = near.leaf_tag;
      if (near.leaf_tag) begin
        n.way = e.way;
      end
    end
    n.tags = tags;
    n.hits = hits;
    if (e.row_valid && near.set && (e.way == n.way)) begin
      n.row = e_row;
    end
    if (e.pattern_valid && near.pattern_set) begin
      if (near.pattern_tag) begin
        n.pattern_hit = 1'b1;
        n.pattern_way = e.pattern_way;
        n.pattern = e.pattern;
      end else if (e.pattern_way == n.pattern_way) begin
        n.pattern_hit = 1'b0;
      end
    end
    if (e.pattern_release && near.pattern_set && (e.pattern_way == n.pattern_way)) begin
      n.pattern_hit = 1'b0;
    end
    if (e.track_allocate && near.page) begin
      n.mask = 64'(1) << e.track_line;
      n.entry_zero = e.track_zero;
      n.pattern_equal = near.pattern;
    end else if (e.track_set && tracked_entry(match, e.track_entry)) begin
      n.mask = n.mask | (64'(1) << e.track_line);
    end
    if (e.free_push && near.page) begin
      n.free_queued = 1'b1;
    end
    return n;
  endfunction

  function automatic logic [N-1:0] patch_match(input logic [N-1:0] match, input event_t e, input logic same_page);
    logic [N-1:0] n;
    n = match;
    for (int i = 0; i < N; i++) begin
      if (e.track_allocate && (e.track_entry == 5'(i))) begin
        n[i] = same_page;
      end
      if (e.track_drop && (e.track_entry == 5'(i))) begin
        n[i] = 1'b0;
      end
    end
    return n;
  endfunction

  function automatic logic [1:0] state_at(input logic [63:0] row, input logic [31:0] index_select);
    logic [1:0] state;
    state = '0;
    for (int i = 0; i < 32; i++) begin
      state = state | (row[2 * i +: 2] & {2{index_select[i]}});
    end
    return state;
  endfunction

  function automatic logic [1:0] view_state(input view_t v, input logic [4:0] index);
    return v.summary ? row_state(v.row, index) : STATE_BACKED;
  endfunction

  // STAGE REGISTERS
  logic         s_valid;
  request_t     s_request;
  logic [511:0] s_data;
  logic         s_replay;

  logic         t_valid;
  request_t     t_request;
  logic [511:0] t_data;
  logic         t_replay;
  logic [1:0]   t_class;
  view_t        t_view;
  logic [N-1:0] t_track;
  near_t        t_near;

  logic         d_valid;
  request_t     d_request;
  logic [511:0] d_data;
  logic         d_replay;
  logic [1:0]   d_class;
  view_t        d_view;
  logic [N-1:0] d_track;
  near_t        d_near;
  logic         d_row_read;
  logic         d_candidate_read;

  logic         p_valid;
  request_t     p_request;
  logic [511:0] p_data;
  logic         p_replay;
  logic [1:0]   p_class;
  view_t        p_view;
  logic [N-1:0] p_track;
  near_t        p_near;
  logic         p_pattern_read;
  logic [31:0]  p_index_select;
  logic [16:0]  p_pattern_tag;                          // page copies for the pattern table
  logic [7:0]   p_pattern_set;

  logic         r_valid;
  request_t     r_request;
  logic [511:0] r_data;
  logic         r_replay;
  logic [1:0]   r_class;
  view_t        r_view;
  logic [N-1:0] r_track;
  near_t        r_near;
  logic [24:0]  r_compare_page;                         // copies of the R request's page and pattern
  logic [127:0] r_compare_pattern;
  logic         r_expected;
  logic [31:0]  r_index_select;
  logic [127:0] r_read_pattern;                         // r_view.pattern of a read, for the response
  logic [1:0]   r_read_kind;                            // state of a read's page, for the response
  logic         r_pattern_event;                        // pattern of the read's page written on the last edge
  logic         r_mask_full;
  logic         r_mask_gap_one;
  logic [5:0]   r_mask_gap_line;

  // DECISION OUTPUTS
  view_t        r_current;
  logic [N-1:0] r_track_current;
  logic         row_write;
  logic [2:0]   row_way;
  logic [1:0]   row_state_written;
  logic         tag_write;
  logic [2:0]   tag_way;
  logic [33:0]  tag_row;
  logic         summary_set;
  logic         pattern_write;
  logic         pattern_release;
  logic         pattern_way;
  logic         track_allocate;
  logic         track_set;
  logic         track_drop;
  logic [4:0]   track_entry;

  // S: SUMMARY READ
  logic [24:0]  s_page;
  logic         summary_bit;
  logic [N-1:0] s_track;
  logic [1:0]   s_class;
  logic         tag_candidate;
  logic         tag_lookup;
  view_t        s_view;
  logic [3:0]   summary_free_count;
  logic         summary_stalled;
  logic         summary_pending;

  assign s_page = page_of(s_request.address);

  zpe_summary u_summary (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_active   (init_active),
    .init_row      (init_row),
    .lookup_valid  (s_in_valid),
    .lookup_region (s_in_request.address[30:15]),
    .lookup_bit    (summary_bit),
    .set_valid     (summary_set),
    .set_region    (r_page[24:9]),
    .free_count    (summary_free_count),
    .stalled       (summary_stalled),
    .pending       (summary_pending)
  );

  zpe_classifier u_classifier (
    .data       (s_data),
    .line_class (s_class)
  );

  // The tags are also read for a write to a tracked page, since its commit may have to
  // install the leaf block and needs the victim.
  assign tag_candidate = s_valid && (s_request.kind != KIND_INVALIDATE);
  assign tag_lookup = tag_candidate && (summary_bit || ((s_request.kind == KIND_WRITE) && (|s_track)));

  always_comb begin
    s_view = '0;
    s_view.summary = summary_bit;
    s_view.tags_read = tag_lookup;
  end

  // T: TAG COMPARE
  logic [24:0]      t_page;
  logic [3:0][33:0] tag_rows;
  logic [2:0]       victim_counter;
  logic             invalid_found;
  logic [2:0]       invalid_way;
  logic [103:0]     t_tags;
  logic [7:0]       t_hits;
  logic [2:0]       t_way;
  view_t            t_consumed;
  view_t            t_current;
  logic [N-1:0]     t_track_current;
  logic             row_lookup;
  logic             candidate_read;
  logic [4:0]       candidate_entry;

  assign t_page = page_of(t_request.address);

  logic [WAYS-1:0] tag_matches;
  logic [WAYS-1:0] tag_valids;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_compare
    assign t_tags[13 * w +: 13] = tag_rows[w / 2][17 * (w % 2) +: 13];
    assign t_hits[w] = t_view.tags_read && tag_matches[w];
  end

  // The victim is the first invalid way, else the way the free-running counter points at.
  always_comb begin
    invalid_found = 1'b0;
    invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!tag_valids[w]) begin
        invalid_found = 1'b1;
        invalid_way = 3'(w);
      end
    end
  end

  always_comb begin
    t_way = invalid_found ? invalid_way : victim_counter;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (t_hits[w]) begin
        t_way = 3'(w);
      end
    end
    t_consumed = t_view;
    t_consumed.hits = t_hits;
    t_consumed.way = t_way;
    if (t_view.tags_read) begin
      t_consumed.tags = t_tags;
    end
  end

  assign t_current = patch_view(t_consumed, ev, ev_row, t_track, t_near);
  assign t_track_current = patch_match(t_track, ev, t_near.page);

  // On a miss the victim's row is read, since an install at R writes it back. An invalid
  // victim has no row to write back, and its macro is not read. A way that the compare hits
  // is read even when the event's install has just taken it, since its enable comes from the
  // compare, so the lookup and the enables below agree.
  assign row_lookup = t_valid && (t_request.kind != KIND_INVALIDATE) &&
                      ((|t_current.hits) || (|t_hits) || (t_current.tags_read && !invalid_found));

  // The leaf data macros are enabled from the compare results directly, without the encoded
  // way. A valid victim's way is read beside a hit, so that no hit-or-miss decision stands
  // between the tag macros and the enables. The event's install is known from registers and
  // only steers the select.
  logic [WAYS-1:0] t_fallback;
  logic [WAYS-1:0] t_read_ways;
  logic            t_event_install;
  logic            t_row_lookup;

  always_comb begin
    t_fallback = '0;
    if (!invalid_found) begin
      t_fallback[victim_counter] = 1'b1;
    end
  end

  assign t_event_install = ev.tag_valid && t_near.set;
  assign t_row_lookup = t_valid && (t_request.kind != KIND_INVALIDATE) &&
                        (t_view.tags_read || (t_event_install && t_near.leaf_tag));

  always_comb begin
    if (t_event_install && t_near.leaf_tag) begin
      t_read_ways = WAYS'(1) << ev.way;
    end else begin
      t_read_ways = t_hits | t_fallback;
    end
    if (!t_row_lookup) begin
      t_read_ways = '0;
    end
  end

  always_comb begin
    candidate_entry = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (t_track_current[i]) begin
        candidate_entry = 5'(i);
      end
    end
  end

  assign candidate_read = t_valid && (t_request.kind == KIND_WRITE) && t_request.full && (|t_track_current);

  // D: ROW AND CANDIDATE
  logic [63:0]  leaf_row;
  view_t        d_consumed;
  view_t        d_current;
  logic [N-1:0] d_track_current;
  logic [63:0]  tracker_mask;
  logic         tracker_zero;
  logic [127:0] candidate_pattern;
  logic         pattern_lookup;
  logic         leaf_stalled;
  logic         leaf_pending;

  assign d_page = page_of(d_request.address);
  assign d_write = d_valid && (d_request.kind == KIND_WRITE);
  assign d_track_current = patch_match(d_track, ev, d_near.page);

  always_comb begin
    d_consumed = d_view;
    if (d_row_read) begin
      d_consumed.row = leaf_row;
    end
    d_consumed.mask = tracker_mask;
    d_consumed.entry_zero = tracker_zero;
    d_consumed.pattern_equal = d_candidate_read && (candidate_pattern == d_data[127:0]);
  end

  assign d_current = patch_view(d_consumed, ev, ev_row, d_track_current, d_near);

  // The pattern macros are enabled from the state bit of the leaf macro output, taken at
  // the page's registered one-hot index. What the event changes is known from registers and
  // only selects between that bit and its own.
  logic [31:0]  d_index_select;
  logic         leaf_row_pattern;
  logic [2:0]   d_way_now;
  logic [7:0]   d_hits_now;
  logic         d_summary_now;
  logic         d_event_row;
  logic         d_state_pattern;

  always_comb begin
    d_way_now = d_view.way;
    d_hits_now = d_view.hits;
    if (ev.tag_valid && d_near.set) begin
      d_hits_now[ev.way] = d_near.leaf_tag;
      if (d_near.leaf_tag) begin
        d_way_now = ev.way;
      end
    end
    d_summary_now = d_view.summary || (ev.summary_valid && d_near.region);
    d_event_row = ev.row_valid && d_near.set && (ev.way == d_way_now);
    if (d_event_row) begin
      d_state_pattern = (state_at(ev_row, d_index_select) == STATE_PATTERN);
    end else if (d_row_read) begin
      d_state_pattern = leaf_row_pattern;
    end else begin
      d_state_pattern = (state_at(d_view.row, d_index_select) == STATE_PATTERN);
    end
  end

  assign pattern_lookup = d_valid && (d_request.kind != KIND_INVALIDATE) &&
                          (|d_hits_now) && d_summary_now && d_state_pattern;

  // Whether the page's block hit as D saw it, where the pattern table is read. A hit that a
  // fill's install creates later has no pattern read behind it, so its request waits behind
  // the fill like a request that missed (r_miss). An install made by a region's first commit
  // is not a fill: the only elided page of its row is the committed page, whose state and
  // pattern reach D, P and R from the commit itself, so a hit it creates while the request
  // is in D or P counts as seen.
  logic  p_hit_seen;
  logic  r_hit_seen;
  near_t d_near_next;
  logic  d_commit_install;
  logic  p_commit_install;

  assign d_near_next = near_of(r_compare_page, r_compare_pattern, d_page, d_data[127:0]);
  assign d_commit_install = tag_write && !head_again && d_near_next.set && d_near_next.leaf_tag;

  always_ff @(posedge clk) begin
    if (d_valid) begin
      p_hit_seen <= (|d_hits_now) || d_commit_install;
    end
    if (p_valid) begin
      r_hit_seen <= p_hit_seen || p_commit_install;
    end
  end

  zpe_leaf_cache u_leaf (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_active      (init_active),
    .init_row         (init_row),
    .tag_address_valid (tag_candidate),
    .tag_lookup_valid (tag_lookup),
    .tag_lookup_set   (s_page[12:5]),
    .tag_lookup_tag   (s_page[24:13]),
    .tag_rows         (tag_rows),
    .tag_compare_tag  (t_page[24:13]),
    .tag_matches      (tag_matches),
    .tag_valids       (tag_valids),
    .victim_counter   (victim_counter),
    .row_lookup_valid (row_lookup),
    .row_lookup_set   (t_page[12:5]),
    .row_lookup_way   (t_current.way),
    .row_read_ways    (t_read_ways),
    .row_lookup_index (t_page[4:0]),
    .row              (leaf_row),
    .row_index_select (d_index_select),
    .row_pattern      (leaf_row_pattern),
    .row_write_valid  (ev.row_valid),
    .row_write_set    (ev.set),
    .row_write_way    (ev.way),
    .row_write_data   (ev_row),
    .tag_write_valid  (tag_write),
    .tag_write_set    (r_page[12:5]),
    .tag_write_macro  (tag_way[2:1]),
    .tag_write_row    (tag_row),
    .row_free         (row_free),
    .tag_free         (tag_free),
    .stalled          (leaf_stalled),
    .pending          (leaf_pending)
  );

  // P: PATTERN READ
  logic [1:0]        pattern_tag_matches;
  logic [1:0][127:0] pattern_rows;
  logic [1:0]        p_way_valid;
  logic [1:0]        r_way_seen;
  logic [1:0]        r_way_valid;
  view_t             p_consumed;
  view_t             p_current;
  logic [N-1:0]      p_track_current;
  logic              pattern_stalled;
  logic              pattern_pending;

  assign p_page = page_of(p_request.address);
  assign p_write = p_valid && (p_request.kind == KIND_WRITE);
  assign p_track_current = patch_match(p_track, ev, p_near.page);

  always_comb begin
    p_consumed = p_view;
    if (p_pattern_read) begin
      p_consumed.pattern_hit = 1'b0;
      for (int w = 1; w >= 0; w--) begin
        if (p_way_valid[w] && pattern_tag_matches[w]) begin
          p_consumed.pattern_hit = 1'b1;
          p_consumed.pattern_way = 1'(w);
          p_consumed.pattern = pattern_rows[w];
        end
      end
    end
    p_consumed.free_queued = p_free_queued;
  end

  assign p_current = patch_view(p_consumed, ev, ev_row, p_track_current, p_near);

  zpe_pattern_table u_pattern (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (pattern_lookup),
    .lookup_set    (d_page[7:0]),
    .lookup_tag    (d_page[24:8]),
    .patterns      (pattern_rows),
    .compare_tag   (p_pattern_tag),
    .tag_matches   (pattern_tag_matches),
    .p_set         (p_pattern_set),
    .p_way_valid   (p_way_valid),
    .write_valid   (pattern_write),
    .write_set     (r_page[7:0]),
    .write_way     (pattern_way),
    .write_tag     (r_page[24:8]),
    .write_pattern (r_data[127:0]),
    .release_valid (pattern_release),
    .free_count    (pattern_free),
    .stalled       (pattern_stalled),
    .pending       (pattern_pending)
  );

  // TRACKER
  logic [4:0] allocate_entry;

  zpe_tracker #(
    .ENTRIES (N)
  ) u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_page       (s_page),
    .lookup_match      (s_track),
    .candidate_read    (candidate_read),
    .candidate_entry   (candidate_entry),
    .candidate_pattern (candidate_pattern),
    .read_match        (d_track_current),
    .read_mask         (tracker_mask),
    .read_zero         (tracker_zero),
    .allocate_entry    (allocate_entry),
    .allocate          (track_allocate),
    .set_line          (track_set),
    .drop              (track_drop),
    .match             (r_track_current),
    .page              (r_page),
    .zero              (r_class == CLASS_ZERO),
    .line              (r_request.address[5:0]),
    .pattern           (r_data[127:0])
  );

  // R: DECISION
  logic [3:0] counted_now;
  logic [3:0] counted;                                  // counter events of the last edge

  // The way-valid bits read at P lack the change of the edge before, and are patched with
  // that event on the way into R. The change decided on the last edge is applied here.
  function automatic logic [1:0] patch_ways(input logic [1:0] ways, input logic same_set);
    logic [1:0] n;
    n = ways;
    if (ev.pattern_release && same_set) begin
      n[ev.pattern_way] = 1'b0;
    end
    if (ev.pattern_valid && same_set) begin
      n[ev.pattern_way] = 1'b1;
    end
    return n;
  endfunction

  assign r_way_valid = patch_ways(r_way_seen, r_near.pattern_set);

  assign r_occupied = r_valid;
  assign r_page = page_of(r_request.address);
  assign r_head_replay = r_valid && r_replay;
  assign r_same_page = r_near.page;
  assign r_same_set = r_near.set;
  assign r_current = patch_view(r_view, ev, ev_row, r_track, r_near);

  // The page's summary bit, leaf hit and state bits are formed on the way into R from the
  // P view and the decision made at R on that edge, so the next decision starts from flops.
  // A commit or undo changed only its own place in the row, an install of a fill wrote the
  // fill row, and any other install wrote a row of backed pages.
  near_t      p_near_next;
  logic       p_same_index;
  logic       p_event_row;
  logic [1:0] p_state_plain;
  logic [1:0] p_state_next;
  logic       p_hit_next;
  logic       p_summary_next;
  logic       r_summary;
  logic       r_hit;
  logic [1:0] r_state;

  assign p_near_next = near_of(r_compare_page, r_compare_pattern, p_page, p_data[127:0]);
  assign p_commit_install = tag_write && !head_again && p_near_next.set && p_near_next.leaf_tag;
  assign p_same_index = (r_compare_page[4:0] == p_page[4:0]);
  assign p_state_plain = state_at(p_current.row, p_index_select);
  assign p_event_row = row_write && p_near_next.set &&
                       ((tag_write && p_near_next.leaf_tag) || (r_current.way == p_current.way));

  always_comb begin
    if (!p_event_row) begin
      p_state_next = p_state_plain;
    end else if (head_again) begin
      p_state_next = state_at(fill_row, p_index_select);
    end else if (p_same_index) begin
      p_state_next = row_state_written;
    end else if (tag_write) begin
      p_state_next = STATE_BACKED;
    end else begin
      p_state_next = p_state_plain;
    end
  end

  assign p_hit_next = (tag_write && p_near_next.set) ?
                      (p_near_next.leaf_tag || (|(p_current.hits & ~(8'(1) << r_current.way)))) :
                      (|p_current.hits);
  assign p_summary_next = p_current.summary || (summary_set && p_near_next.region);

  always_ff @(posedge clk) begin
    if (p_valid) begin
      r_summary <= p_summary_next;
      r_hit <= p_hit_next;
      r_state <= p_state_next;
    end
  end

  assign r_track_current = patch_match(r_track, ev, r_near.page);
  assign r_miss = r_summary && !(r_hit && r_hit_seen) && (r_request.kind != KIND_INVALIDATE);

  // The mask is completed from what the request saw on the way into R. A line the event
  // adds can only close a single remaining gap, so the 64-bit reduction stays off R.
  logic r_complete;

  always_comb begin
    if (ev.track_allocate && r_near.page) begin
      r_complete = 1'b0;
    end else if (ev.track_set && tracked_entry(r_track, ev.track_entry)) begin
      r_complete = r_mask_full || (r_mask_gap_one && (ev.track_line == r_mask_gap_line));
    end else begin
      r_complete = r_mask_full;
    end
  end

  zpe_decide #(
    .TRACKER_ENTRIES (N)
  ) u_decide (
    .valid              (r_valid),
    .request            (r_request),
    .line_class         (r_class),
    .replay             (r_replay),
    .view               (r_current),
    .page_summary       (r_summary),
    .page_hit           (r_hit),
    .row_page_state     (r_state),
    .match              (r_track_current),
    .complete           (r_complete),
    .join_queue         (r_join),
    .queue_empty        (queue_empty),
    .elide_ok           (elide_ok),
    .pattern_way_valid  (r_way_valid),
    .allocate_entry     (allocate_entry),
    .fill_row_valid     (fill_row_valid),
    .result_valid       (result_valid),
    .result_granted     (result_granted),
    .host_push          (host_push),
    .host_write         (host_write),
    .host_mask          (host_mask),
    .synth_push         (synth_push),
    .synth_kind         (synth_kind),
    .ndr_push           (ndr_push),
    .wait_push          (wait_push),
    .wait_need          (wait_need),
    .head_done          (head_done),
    .head_wait          (head_wait),
    .head_again         (head_again),
    .fill_start         (fill_start),
    .materialize_start  (materialize_start),
    .materialize_zero   (materialize_zero),
    .row_write          (row_write),
    .row_way            (row_way),
    .row_state_written  (row_state_written),
    .tag_write          (tag_write),
    .tag_way            (tag_way),
    .tag_row            (tag_row),
    .summary_set        (summary_set),
    .clear_push         (clear_push),
    .write_back_push    (write_back_push),
    .write_back_block   (write_back_block),
    .pattern_write      (pattern_write),
    .pattern_release    (pattern_release),
    .pattern_way        (pattern_way),
    .track_allocate     (track_allocate),
    .track_set          (track_set),
    .track_drop         (track_drop),
    .track_entry        (track_entry),
    .free_push          (free_push),
    .cancel             (cancel),
    .count_zero         (counted_now[0]),
    .count_pattern      (counted_now[1]),
    .count_pattern_full (counted_now[2]),
    .count_cancelled    (counted_now[3])
  );

  assign wait_request = r_request;
  assign wait_data = r_data;
  assign materialize_pattern = r_current.pattern;
  assign host_address = r_request.address;
  assign host_tag = r_request.tag;
  assign host_data = r_data;
  assign synth_tag = r_request.tag;
  assign synth_pattern = r_current.pattern;
  assign synth_expected = r_expected;
  assign expected_kind = r_read_kind;
  assign expected_pattern = r_pattern_event ? ev.pattern : r_read_pattern;
  assign ndr_tag = r_request.tag;
  assign clear_region = r_page[24:9];
  assign write_back_row = r_current.row;

  // COPIES OF THE R REQUEST
  // The page and pattern of the request at R drive the event register and the compares of
  // the younger stages from copies of their own, to keep those loads off the decision. The
  // copies load on every edge, so they differ from r_request only while R is empty, when
  // the event carries no change.
  always_ff @(posedge clk) begin
    r_compare_page <= p_page;
    r_compare_pattern <= p_data[127:0];
  end

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev <= '0;
    end else begin
      ev.row_valid <= row_write;
      ev.tag_valid <= tag_write;
      ev.fill_valid <= head_again;
      ev.state <= row_state_written;
      ev.summary_valid <= summary_set;
      ev.pattern_valid <= pattern_write;
      ev.pattern_release <= pattern_release;
      ev.track_allocate <= track_allocate;
      ev.track_set <= track_set;
      ev.track_drop <= track_drop;
      ev.free_push <= free_push;
      ev.set <= r_compare_page[12:5];
      ev.way <= row_way;
      ev.row_base <= head_again ? fill_row : r_current.row;
      ev.index_select <= r_index_select;
      ev.leaf_tag <= r_compare_page[24:13];
      ev.region <= r_compare_page[24:9];
      ev.pattern_set <= r_compare_page[7:0];
      ev.pattern_way <= pattern_way;
      ev.pattern_tag <= r_compare_page[24:8];
      ev.pattern <= r_compare_pattern;
      ev.track_entry <= track_entry;
      ev.track_page <= r_compare_page;
      ev.track_zero <= (r_class == CLASS_ZERO);
      ev.track_line <= r_request.address[5:0];
      ev.free_page <= r_compare_page;
    end
  end

  // COUNTER EVENTS
  // The events are registered here, beside the decision, and reach the counters a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= counted_now;
    end
  end

  assign count_zero = counted[0];
  assign count_pattern = counted[1];
  assign count_pattern_full = counted[2];
  assign count_cancelled = counted[3];

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      t_valid <= 1'b0;
      d_valid <= 1'b0;
      p_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      s_valid <= s_in_valid;
      t_valid <= s_valid;
      d_valid <= t_valid;
      p_valid <= d_valid;
      r_valid <= p_valid;
    end
  end

  // MASK GAPS
  logic [63:0] p_mask_gaps;
  logic [5:0]  p_gap_set;
  logic [5:0]  p_gap_clear;

  assign p_mask_gaps = ~(p_current.mask | (64'(1) << p_request.address[5:0]));

  always_comb begin
    p_gap_set = '0;
    p_gap_clear = '0;
    for (int i = 0; i < 64; i++) begin
      if (p_mask_gaps[i]) begin
        p_gap_set = p_gap_set | 6'(i);
        p_gap_clear = p_gap_clear | ~6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      r_mask_full <= !(|p_mask_gaps);
      r_mask_gap_one <= (|p_mask_gaps) && !(|(p_gap_set & p_gap_clear));
      r_mask_gap_line <= p_gap_set;
    end
  end

  // A read that finds its page elided on the way into R is expected to be answered at R
  // from the state bits and pattern it carries. The guess takes the summary bit, hit and
  // state formed with the decision of that edge, since a commit of the read's own page can
  // be decided as the read enters R, and the hit-at-D term of r_miss: a hit that only a
  // fill's install made after D waits behind the fill. The response output takes the state and pattern from
  // copies loaded for reads only, which keep its 512 loads off r_view and the decision. A
  // pattern written by that commit reaches R in the event register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_expected <= 1'b0;
    end else begin
      r_expected <= p_valid && (p_request.kind == KIND_READ) && p_summary_next && p_hit_next &&
                    (p_hit_seen || p_commit_install) && (p_state_next != STATE_BACKED);
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid && (p_request.kind == KIND_READ)) begin
      r_read_pattern <= p_current.pattern;
      r_read_kind <= p_state_next;
    end
  end

  assign r_pattern_event = ev.pattern_valid && r_near.pattern_set && r_near.pattern_tag;

  // STAGE CONTENTS
  always_ff @(posedge clk) begin
    if (s_in_valid) begin
      s_request <= s_in_request;
      s_replay <= s_in_replay;
    end
    if (s_valid) begin
      t_request <= s_request;
      t_replay <= s_replay;
      t_class <= s_class;
      t_view <= s_view;
      t_track <= s_track;
      t_near <= near_of(r_compare_page, r_compare_pattern, s_page, s_data[127:0]);
    end
    if (t_valid) begin
      d_request <= t_request;
      d_replay <= t_replay;
      d_class <= t_class;
      d_view <= t_current;
      d_track <= t_track_current;
      d_near <= near_of(r_compare_page, r_compare_pattern, t_page, t_data[127:0]);
      d_row_read <= row_lookup;
      d_index_select <= 32'(1) << t_page[4:0];
      d_candidate_read <= candidate_read;
    end
    if (d_valid) begin
      p_request <= d_request;
      p_replay <= d_replay;
      p_class <= d_class;
      p_view <= d_current;
      p_track <= d_track_current;
      p_near <= d_near_next;
      p_pattern_read <= pattern_lookup;
      p_index_select <= d_index_select;
    end
    if (p_valid) begin
      r_request <= p_request;
      r_replay <= p_replay;
      r_class <= p_class;
      r_view <= p_current;
      r_index_select <= p_index_select;
      r_track <= p_track_current;
      r_near <= p_near_next;
      r_way_seen <= patch_ways(p_way_valid, p_near.pattern_set);
    end
  end

  // The pattern table's compare and way-valid select take the page from copies of their own,
  // so that they sit beside the table. The copies are loaded for every request but a
  // MemInv, which neither reads patterns nor commits, and so stay apart from p_request.
  always_ff @(posedge clk) begin
    if (d_valid && (d_request.kind != KIND_INVALIDATE)) begin
      p_pattern_tag <= d_page[24:8];
      p_pattern_set <= d_page[7:0];
    end
  end

  // Write data steps along as plain registers, loaded only for writes.
  always_ff @(posedge clk) begin
    if (s_in_valid && (s_in_request.kind == KIND_WRITE)) begin
      s_data <= s_in_data;
    end
    if (s_valid && (s_request.kind == KIND_WRITE)) begin
      t_data <= s_data;
    end
    if (t_valid && (t_request.kind == KIND_WRITE)) begin
      d_data <= t_data;
    end
    if (d_valid && (d_request.kind == KIND_WRITE)) begin
      p_data <= d_data;
    end
    if (p_valid && (p_request.kind == KIND_WRITE)) begin
      r_data <= p_data;
    end
  end

  // STATUS
  assign table_writes = {summary_set, pattern_write, tag_write, row_write};
  assign in_flight = 3'(s_valid) + 3'(t_valid) + 3'(d_valid) + 3'(p_valid) + 3'(r_valid);
  assign summary_free = summary_free_count;
  assign stalled = summary_stalled || leaf_stalled || pattern_stalled;
  assign pending = summary_pending || leaf_pending || pattern_pending;
  assign active = s_valid || t_valid || d_valid || p_valid || r_valid || (|counted) ||
                  (|{ev.row_valid, ev.tag_valid, ev.summary_valid, ev.pattern_valid, ev.pattern_release,
                     ev.track_allocate, ev.track_set, ev.track_drop, ev.free_push});

  // CHECKS
  // The state bits are exact where the decision reads them, for a page that hits in a region
  // whose summary bit is set.
  row_state_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(r_valid && r_summary && r_hit) || (r_state == row_state(r_current.row, r_page[4:0])));
  summary_exact: assert property (@(posedge clk) disable iff (!rst_n) !(r_valid) || (r_summary == r_current.summary));
  hit_exact: assert property (@(posedge clk) disable iff (!rst_n) !(r_valid) || (r_hit == (|r_current.hits)));
  complete_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(r_valid) || (r_complete == (&(r_current.mask | (64'(1) << r_request.address[5:0])))));
  row_at_hit: assert property (@(posedge clk) disable iff (!rst_n)
    !(row_write && !tag_write) || (r_current.hits == (8'(1) << r_current.way)));
  tag_way_of_row: assert property (@(posedge clk) disable iff (!rst_n) !(tag_write) || (tag_way == row_way));
  pattern_lookup_exact: assert property (@(posedge clk) disable iff (!rst_n)
    pattern_lookup == (d_valid && (d_request.kind != KIND_INVALIDATE) && (|d_current.hits) &&
                       (view_state(d_current, d_page[4:0]) == STATE_PATTERN)));

endmodule
