// Top level of the zero-page and pattern-page elider.
module zpe #(
  parameter int TRACKER_ENTRIES = 8
) (
  // CLOCKS AND RESETS (north)
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // CXL.mem M2S Req (west)
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [3:0]   m2s_req_opcode,
  input  logic [30:0]  m2s_req_address,      // line address (byte address bits 36:6)
  input  logic [15:0]  m2s_req_tag,

  // CXL.mem M2S RwD (west)
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  input  logic [3:0]   m2s_rwd_opcode,
  input  logic [30:0]  m2s_rwd_address,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [511:0] m2s_rwd_data,
  input  logic [63:0]  m2s_rwd_byte_enable,

  // CXL.mem S2M DRS (west)
  output logic         s2m_drs_valid,
  input  logic         s2m_drs_ready,
  output logic [2:0]   s2m_drs_opcode,
  output logic [15:0]  s2m_drs_tag,
  output logic [511:0] s2m_drs_data,
  output logic         s2m_drs_poison,

  // CXL.mem S2M NDR (west)
  output logic         s2m_ndr_valid,
  input  logic         s2m_ndr_ready,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [15:0]  s2m_ndr_tag,

  // DRAM command (east)
  output logic         dram_req_valid,
  input  logic         dram_req_ready,
  output logic         dram_req_write,
  output logic [30:0]  dram_req_address,     // line address
  output logic [5:0]   dram_req_id,          // read id; 0 on writes

  // DRAM write data (east), one beat per write command, in command order
  output logic         dram_wr_valid,
  input  logic         dram_wr_ready,
  output logic [511:0] dram_wr_data,
  output logic [63:0]  dram_wr_mask,         // 1 = byte written

  // DRAM read data (east), any order, by id
  input  logic         dram_rd_valid,
  output logic         dram_rd_ready,
  input  logic [511:0] dram_rd_data,
  input  logic [5:0]   dram_rd_id,
  input  logic         dram_rd_error,

  // PAGE ALLOCATOR LINK (north)
  output logic         alloc_req_valid,      // one request per cycle at most, sent only with a credit
  output logic         alloc_req_free,       // 1 = free(page), 0 = alloc(page)
  output logic [24:0]  alloc_req_page,
  input  logic         alloc_alloc_credit,   // one alloc credit returned per cycle high
  input  logic         alloc_free_credit,    // one free credit returned per cycle high
  input  logic         alloc_grant_valid,    // answers allocs in order
  input  logic         alloc_grant_ok,       // 1 = granted, 0 = refused

  // AHB-LITE SLAVE (north, hclk)
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN (south); chains are stitched by the flow, RTL ties scan_out low
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  import zpe_pkg::*;

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;

  zpe_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  zpe_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // SRAM INITIALIZATION
  logic       init_active;
  logic [7:0] init_row;
  logic       init_done;

  zpe_sram_init u_sram_init (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // CONFIGURATION AND STATUS
  logic        hclk_elide_en;
  logic        hclk_base_valid;
  logic [13:0] hclk_leaf_base;
  logic        elide_en;
  logic        base_latched;
  logic [13:0] leaf_base;
  logic        elide_ok;
  logic        status_in_reset;
  logic        status_ready;
  logic        status_base_latched;
  logic [31:0] count_values [7];
  logic [31:0] status_values [7];
  logic        link_ready;
  logic        ports_open;

  assign elide_ok = elide_en && base_latched;
  assign ports_open = init_done && link_ready;

  zpe_ahb_slave u_ahb (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .elide_en        (hclk_elide_en),
    .base_valid      (hclk_base_valid),
    .leaf_base       (hclk_leaf_base),
    .core_in_reset   (status_in_reset),
    .core_ready      (status_ready),
    .base_latched    (status_base_latched),
    .zero_pages      (status_values[0]),
    .pattern_pages   (status_values[1]),
    .materialized    (status_values[2]),
    .refused         (status_values[3]),
    .pattern_full    (status_values[4]),
    .frees_cancelled (status_values[5]),
    .fill_errors     (status_values[6])
  );

  zpe_cfg_cdc u_cfg_cdc (
    .hclk          (hclk),
    .hrst_n        (fabric_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .elide_en_in   (hclk_elide_en),
    .base_valid_in (hclk_base_valid),
    .leaf_base_in  (hclk_leaf_base),
    .init_done     (init_done),
    .elide_en      (elide_en),
    .base_latched  (base_latched),
    .leaf_base     (leaf_base)
  );

  zpe_status_cdc u_status_cdc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hclk               (hclk),
    .hrst_n             (fabric_rst_n),
    .init_done          (init_done),
    .core_ready_in      (ports_open),
    .base_latched_in    (base_latched),
    .zero_pages_in      (count_values[0]),
    .pattern_pages_in   (count_values[1]),
    .materialized_in    (count_values[2]),
    .refused_in         (count_values[3]),
    .pattern_full_in    (count_values[4]),
    .frees_cancelled_in (count_values[5]),
    .fill_errors_in     (count_values[6]),
    .core_in_reset      (status_in_reset),
    .core_ready         (status_ready),
    .base_latched       (status_base_latched),
    .zero_pages         (status_values[0]),
    .pattern_pages      (status_values[1]),
    .materialized       (status_values[2]),
    .refused            (status_values[3]),
    .pattern_full       (status_values[4]),
    .frees_cancelled    (status_values[5]),
    .fill_errors        (status_values[6])
  );

  // UNIT CLOCK GATES
  // Each group runs only while it holds work, and during reset and initialization so that
  // its synchronous resets and the summary clear take effect. The host ports, the SRAM
  // initialization and the clock crossings stay on the root clock.
  logic pipe_clk;
  logic queue_clk;
  logic pipe_enable;
  logic queue_enable;

  zpe_clock_gate u_pipe_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  zpe_clock_gate u_queue_clock_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic dram_clk;
  logic response_clk;
  logic link_clk;
  logic dram_enable;
  logic response_enable;
  logic link_enable;

  zpe_clock_gate u_dram_clock_gate (
    .clk         (clk),
    .enable      (dram_enable),
    .test_enable (scan_en),
    .gated_clk   (dram_clk)
  );

  zpe_clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  zpe_clock_gate u_link_clock_gate (
    .clk         (clk),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  // HOST REQUEST PORTS
  logic [2:0]   admit_one;
  logic [2:0]   admit_two;
  logic         admission_pause;
  logic         skid_wait_long;
  logic         replay_valid;
  request_t     replay_request;
  logic [511:0] replay_data;
  logic         replay_taken;
  logic         s_in_valid;
  request_t     s_in_request;
  logic [511:0] s_in_data;
  logic         s_in_replay;
  logic [1:0]   a_count;
  logic [1:0]   handshakes;

  zpe_host_in u_host_in (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .m2s_req_valid       (m2s_req_valid),
    .m2s_req_ready       (m2s_req_ready),
    .m2s_req_opcode      (m2s_req_opcode),
    .m2s_req_address     (m2s_req_address),
    .m2s_req_tag         (m2s_req_tag),
    .m2s_rwd_valid       (m2s_rwd_valid),
    .m2s_rwd_ready       (m2s_rwd_ready),
    .m2s_rwd_opcode      (m2s_rwd_opcode),
    .m2s_rwd_address     (m2s_rwd_address),
    .m2s_rwd_tag         (m2s_rwd_tag),
    .m2s_rwd_data        (m2s_rwd_data),
    .m2s_rwd_byte_enable (m2s_rwd_byte_enable),
    .open                (ports_open),
    .admit_one           (admit_one),
    .admit_two           (admit_two),
    .pause               (admission_pause),
    .read_throttle       (skid_wait_long),
    .replay_valid        (replay_valid),
    .replay_request      (replay_request),
    .replay_data         (replay_data),
    .replay_taken        (replay_taken),
    .s_valid             (s_in_valid),
    .s_request           (s_in_request),
    .s_data              (s_in_data),
    .s_replay            (s_in_replay),
    .a_count             (a_count),
    .handshakes          (handshakes)
  );

  // REQUEST PIPELINE
  logic         r_occupied;
  logic [24:0]  r_page;
  logic         r_same_page;
  logic         r_same_set;
  logic         r_miss;
  logic         r_head_replay;
  logic         r_join;
  logic         queue_empty;
  logic         wait_push;
  request_t     wait_request;
  logic [511:0] wait_data;
  logic [1:0]   wait_need;
  logic         head_done;
  logic         head_wait;
  logic         head_again;
  logic         fill_start;
  logic         materialize_start;
  logic         materialize_zero;
  logic [127:0] materialize_pattern;
  logic         fill_row_valid;
  logic [63:0]  fill_row;
  logic         result_valid;
  logic         result_granted;
  logic [24:0]  d_page;
  logic         d_write;
  logic [24:0]  p_page;
  logic         p_write;
  logic         p_free_queued;
  logic         free_push;
  logic         cancel;
  logic         host_push;
  logic         host_write;
  logic [30:0]  host_address;
  logic [15:0]  host_tag;
  logic [511:0] host_data;
  logic [63:0]  host_mask;
  logic         synth_push;
  logic         synth_expected;
  logic [1:0]   expected_kind;
  logic [127:0] expected_pattern;
  logic [15:0]  synth_tag;
  logic [1:0]   synth_kind;
  logic [127:0] synth_pattern;
  logic         ndr_push;
  logic [15:0]  ndr_tag;
  logic         clear_push;
  logic [15:0]  clear_region;
  logic         write_back_push;
  logic [19:0]  write_back_block;
  logic [63:0]  write_back_row;
  logic         count_zero;
  logic         count_pattern;
  logic         count_pattern_full;
  logic         count_cancelled;
  logic [3:0]   table_writes;
  logic [2:0]   in_flight;
  logic [3:0]   row_free;
  logic [3:0]   tag_free;
  logic [3:0]   pattern_free;
  logic [3:0]   summary_free;
  logic         buffer_stalled;
  logic         buffer_pending;
  logic         pipe_active;

  zpe_pipeline #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_pipeline (
    .clk                 (pipe_clk),
    .rst_n               (core_rst_n),
    .init_active         (init_active),
    .init_row            (init_row),
    .elide_ok            (elide_ok),
    .s_in_valid          (s_in_valid),
    .s_in_request        (s_in_request),
    .s_in_data           (s_in_data),
    .s_in_replay         (s_in_replay),
    .r_occupied          (r_occupied),
    .r_page              (r_page),
    .r_same_page         (r_same_page),
    .r_same_set          (r_same_set),
    .r_miss              (r_miss),
    .r_head_replay       (r_head_replay),
    .r_join              (r_join),
    .queue_empty         (queue_empty),
    .wait_push           (wait_push),
    .wait_request        (wait_request),
    .wait_data           (wait_data),
    .wait_need           (wait_need),
    .head_done           (head_done),
    .head_wait           (head_wait),
    .head_again          (head_again),
    .fill_start          (fill_start),
    .materialize_start   (materialize_start),
    .materialize_zero    (materialize_zero),
    .materialize_pattern (materialize_pattern),
    .fill_row_valid      (fill_row_valid),
    .fill_row            (fill_row),
    .result_valid        (result_valid),
    .result_granted      (result_granted),
    .d_page              (d_page),
    .d_write             (d_write),
    .p_page              (p_page),
    .p_write             (p_write),
    .p_free_queued       (p_free_queued),
    .free_push           (free_push),
    .cancel              (cancel),
    .host_push           (host_push),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_tag            (host_tag),
    .host_data           (host_data),
    .host_mask           (host_mask),
    .synth_push          (synth_push),
    .synth_expected      (synth_expected),
    .expected_kind       (expected_kind),
    .expected_pattern    (expected_pattern),
    .synth_tag           (synth_tag),
    .synth_kind          (synth_kind),
    .synth_pattern       (synth_pattern),
    .ndr_push            (ndr_push),
    .ndr_tag             (ndr_tag),
    .clear_push          (clear_push),
    .clear_region        (clear_region),
    .write_back_push     (write_back_push),
    .write_back_block    (write_back_block),
    .write_back_row      (write_back_row),
    .count_zero          (count_zero),
    .count_pattern       (count_pattern),
    .count_pattern_full  (count_pattern_full),
    .count_cancelled     (count_cancelled),
    .table_writes        (table_writes),
    .in_flight           (in_flight),
    .row_free            (row_free),
    .tag_free            (tag_free),
    .pattern_free        (pattern_free),
    .summary_free        (summary_free),
    .stalled             (buffer_stalled),
    .pending             (buffer_pending),
    .active              (pipe_active)
  );

  // WAIT QUEUE
  logic [3:0] wait_used;
  logic [3:0] wait_reads;
  logic       wait_active;
  logic       engine_done;
  logic       fill_done;
  logic       materialize_done;

  assign engine_done = fill_done || materialize_done;
  assign queue_empty = (wait_used == '0);

  zpe_wait_queue u_wait_queue (
    .clk            (queue_clk),
    .rst_n          (core_rst_n),
    .load           (r_occupied),
    .push           (wait_push),
    .push_request   (wait_request),
    .push_data      (wait_data),
    .push_need      (wait_need),
    .p_page         (p_page),
    .r_same_page    (r_same_page),
    .r_same_set     (r_same_set),
    .r_miss         (r_miss),
    .r_head_replay  (r_head_replay),
    .r_join         (r_join),
    .head_done      (head_done),
    .head_wait      (head_wait),
    .head_again     (head_again),
    .head_need      (wait_need),
    .engine_done    (engine_done),
    .replay_valid   (replay_valid),
    .replay_request (replay_request),
    .replay_data    (replay_data),
    .replay_taken   (replay_taken),
    .used           (wait_used),
    .reads          (wait_reads),
    .active         (wait_active)
  );

  // FILL ENGINE
  logic        fill_read_valid;
  logic [30:0] fill_read_address;
  logic        fill_read_taken;
  logic        dram_fill_valid;
  logic [3:0]  dram_fill_tag;
  logic [511:0] dram_fill_data;
  logic        dram_fill_error;
  logic        fill_error_seen;
  logic        fill_active;

  zpe_fill_engine u_fill_engine (
    .clk          (queue_clk),
    .rst_n        (core_rst_n),
    .leaf_base    (leaf_base),
    .start        (fill_start),
    .start_block  (r_page[24:5]),
    .release_row  (head_done || head_again),
    .read_valid   (fill_read_valid),
    .read_address (fill_read_address),
    .read_taken   (fill_read_taken),
    .fill_valid   (dram_fill_valid),
    .fill_data    (dram_fill_data),
    .fill_error   (dram_fill_error),
    .done         (fill_done),
    .row_valid    (fill_row_valid),
    .row          (fill_row),
    .error_seen   (fill_error_seen),
    .active       (fill_active)
  );

  // MATERIALIZER
  logic         alloc_valid;
  logic [24:0]  alloc_page;
  logic         alloc_ready;
  logic         grant_valid;
  logic         grant_ok;
  logic         line_valid;
  logic [30:0]  line_address;
  logic [127:0] line_pattern;
  logic         line_taken;
  logic         background_empty;
  logic         materialize_granted;
  logic         materialize_refused;
  logic         materialize_urgent;
  logic         materialize_active;

  zpe_materializer u_materializer (
    .clk              (queue_clk),
    .rst_n            (core_rst_n),
    .start            (materialize_start),
    .start_page       (r_page),
    .start_zero       (materialize_zero),
    .start_pattern    (materialize_pattern),
    .release_result   (head_done),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .alloc_ready      (alloc_ready),
    .grant_valid      (grant_valid),
    .grant_ok         (grant_ok),
    .write_valid      (line_valid),
    .write_address    (line_address),
    .write_pattern    (line_pattern),
    .write_taken      (line_taken),
    .background_empty (background_empty),
    .done             (materialize_done),
    .result_valid     (result_valid),
    .result_granted   (result_granted),
    .granted          (materialize_granted),
    .refused          (materialize_refused),
    .urgent           (materialize_urgent),
    .active           (materialize_active)
  );

  // BACKGROUND COMMANDS
  logic [4:0]   staging_free;
  logic         bg_valid;
  logic         bg_write;
  logic [30:0]  bg_address;
  background_data_t bg_data;
  logic [3:0]   bg_free;
  logic         bg_urgent;
  logic         background_active;

  zpe_background u_background (
    .clk              (queue_clk),
    .rst_n            (core_rst_n),
    .leaf_base        (leaf_base),
    .load             (r_occupied),
    .clear_push       (clear_push),
    .clear_region     (clear_region),
    .write_back_push  (write_back_push),
    .write_back_block (write_back_block),
    .write_back_row   (write_back_row),
    .staging_free     (staging_free),
    .fill_valid       (fill_read_valid),
    .fill_address     (fill_read_address),
    .fill_taken       (fill_read_taken),
    .fill_waiting     (fill_active && !fill_row_valid),
    .line_valid       (line_valid),
    .line_address     (line_address),
    .line_pattern     (line_pattern),
    .line_taken       (line_taken),
    .line_urgent      (materialize_urgent),
    .command_valid    (bg_valid),
    .command_write    (bg_write),
    .command_address  (bg_address),
    .command_data     (bg_data),
    .command_free     (bg_free),
    .urgent           (bg_urgent),
    .active           (background_active)
  );

  // FREE QUEUE
  logic [4:0]  host_outstanding;
  logic [4:0]  host_outstanding_next;
  logic [4:0]  host_ahead;
  logic        host_sent;
  logic        free_valid;
  logic [24:0] free_page;
  logic        free_ready;
  logic [4:0]  free_free;
  logic        free_active;

  // Host commands pushed at R and not yet accepted on dram_req: a free waits for as many.
  // A commit always pushes its write, so the count a free takes does not wait for the decision.
  assign host_outstanding_next = host_push ? host_ahead : host_outstanding - 5'(host_sent);
  assign host_ahead = host_outstanding + 5'd1 - 5'(host_sent);

  always_ff @(posedge dram_clk) begin
    if (!core_rst_n) begin
      host_outstanding <= '0;
    end else begin
      host_outstanding <= host_outstanding_next;
    end
  end

  zpe_free_queue u_free_queue (
    .clk         (queue_clk),
    .rst_n       (core_rst_n),
    .load        (r_occupied),
    .push        (free_push),
    .push_page   (r_page),
    .push_ahead  (host_ahead),
    .host_sent   (host_sent),
    .d_page      (d_page),
    .d_write     (d_write),
    .p_page      (p_page),
    .p_write     (p_write),
    .p_match     (p_free_queued),
    .cancel      (cancel),
    .cancel_page (r_page),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .free_ready  (free_ready),
    .free_count  (free_free),
    .active      (free_active)
  );

  // ALLOCATOR LINK
  logic link_active;

  zpe_alloc_link u_alloc_link (
    .clk                (link_clk),
    .rst_n              (core_rst_n),
    .free_valid         (free_valid),
    .free_page          (free_page),
    .free_ready         (free_ready),
    .alloc_valid        (alloc_valid),
    .alloc_page         (alloc_page),
    .alloc_ready        (alloc_ready),
    .grant_valid        (grant_valid),
    .grant_ok           (grant_ok),
    .link_ready         (link_ready),
    .alloc_req_valid    (alloc_req_valid),
    .alloc_req_free     (alloc_req_free),
    .alloc_req_page     (alloc_req_page),
    .alloc_alloc_credit (alloc_alloc_credit),
    .alloc_free_credit  (alloc_free_credit),
    .alloc_grant_valid  (alloc_grant_valid),
    .alloc_grant_ok     (alloc_grant_ok),
    .active             (link_active)
  );

  // DRAM PORT
  logic [3:0]   host_free;
  logic         host_read_valid;
  logic         dram_returning;
  logic [15:0]  host_read_tag;
  logic [511:0] host_read_data;
  logic         host_read_error;
  logic [2:0]   skid_count;
  logic         dram_active;

  zpe_dram_port #(
    .HOST_DEPTH (12)
  ) u_dram_port (
    .clk              (dram_clk),
    .rst_n            (core_rst_n),
    .open             (init_done),
    .host_cmd_load    (r_occupied),
    .host_cmd_valid   (host_push),
    .host_cmd_write   (host_write),
    .host_cmd_address (host_address),
    .host_cmd_tag     (host_tag),
    .host_cmd_data    (host_data),
    .host_cmd_mask    (host_mask),
    .host_cmd_free    (host_free),
    .host_cmd_sent    (host_sent),
    .bg_cmd_valid     (bg_valid),
    .bg_cmd_write     (bg_write),
    .bg_cmd_address   (bg_address),
    .bg_cmd_data      (bg_data),
    .bg_cmd_fill_tag  (4'b0),
    .bg_cmd_free      (bg_free),
    .bg_empty         (background_empty),
    .bg_urgent        (bg_urgent),
    .fill_valid       (dram_fill_valid),
    .fill_tag         (dram_fill_tag),
    .fill_data        (dram_fill_data),
    .fill_error       (dram_fill_error),
    .host_rd_valid    (host_read_valid),
    .host_rd_tag      (host_read_tag),
    .host_rd_data     (host_read_data),
    .host_rd_error    (host_read_error),
    .returning        (dram_returning),
    .skid_count       (skid_count),
    .dram_req_valid   (dram_req_valid),
    .dram_req_ready   (dram_req_ready),
    .dram_req_write   (dram_req_write),
    .dram_req_address (dram_req_address),
    .dram_req_id      (dram_req_id),
    .dram_wr_valid    (dram_wr_valid),
    .dram_wr_ready    (dram_wr_ready),
    .dram_wr_data     (dram_wr_data),
    .dram_wr_mask     (dram_wr_mask),
    .dram_rd_valid    (dram_rd_valid),
    .dram_rd_ready    (dram_rd_ready),
    .dram_rd_data     (dram_rd_data),
    .dram_rd_id       (dram_rd_id),
    .dram_rd_error    (dram_rd_error),
    .active           (dram_active)
  );

  // RESPONSES
  logic [3:0] synth_free;
  logic       synth_queued;
  logic [4:0] ndr_free;
  logic       drs_active;
  logic       ndr_active;

  zpe_drs_out u_drs_out (
    .clk              (response_clk),
    .rst_n            (core_rst_n),
    .synth_load       (r_occupied),
    .synth_expected   (synth_expected),
    .expected_kind    (expected_kind),
    .expected_pattern (expected_pattern),
    .synth_valid      (synth_push),
    .synth_tag        (synth_tag),
    .synth_kind       (synth_kind),
    .synth_pattern    (synth_pattern),
    .synth_free       (synth_free),
    .synth_queued     (synth_queued),
    .dram_valid       (host_read_valid),
    .dram_tag         (host_read_tag),
    .dram_data        (host_read_data),
    .dram_error       (host_read_error),
    .skid_count       (skid_count),
    .skid_wait_long   (skid_wait_long),
    .s2m_drs_valid    (s2m_drs_valid),
    .s2m_drs_ready    (s2m_drs_ready),
    .s2m_drs_opcode   (s2m_drs_opcode),
    .s2m_drs_tag      (s2m_drs_tag),
    .s2m_drs_data     (s2m_drs_data),
    .s2m_drs_poison   (s2m_drs_poison),
    .active           (drs_active)
  );

  zpe_ndr_out u_ndr_out (
    .clk            (response_clk),
    .rst_n          (core_rst_n),
    .ndr_load       (r_occupied),
    .ndr_valid      (ndr_push),
    .ndr_tag        (ndr_tag),
    .ndr_free       (ndr_free),
    .s2m_ndr_valid  (s2m_ndr_valid),
    .s2m_ndr_ready  (s2m_ndr_ready),
    .s2m_ndr_opcode (s2m_ndr_opcode),
    .s2m_ndr_tag    (s2m_ndr_tag),
    .active         (ndr_active)
  );

  // ADMISSION
  // Places taken in each queue and buffer by the request leaving R, in the order of the
  // admission budgets. A request that joins the wait queue keeps its places there.
  logic       wait_read;
  logic [9:0] taking;

  assign wait_read = wait_push && (wait_request.kind == KIND_READ);
  assign taking[0] = synth_queued || wait_read;
  assign taking[1] = ndr_push || (wait_push && !wait_read);
  assign taking[2] = host_push || wait_push;
  assign taking[3] = wait_push;
  assign taking[4] = free_push || wait_push;
  assign taking[5] = clear_push || write_back_push || wait_push;
  assign taking[9:6] = table_writes | {4{wait_push}};

  zpe_admission u_admission (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .a_count      (a_count),
    .handshakes   (handshakes),
    .replay_taken (replay_taken),
    .leaving      (r_occupied),
    .taking       (taking),
    .in_flight    (in_flight),
    .wait_used    (wait_used),
    .wait_reads   (wait_reads),
    .synth_free   (synth_free),
    .ndr_free     (ndr_free),
    .host_free    (5'(host_free)),
    .free_free    (free_free),
    .staging_free (staging_free),
    .row_free     (row_free),
    .tag_free     (tag_free),
    .pattern_free (pattern_free),
    .summary_free (summary_free),
    .admit_one    (admit_one),
    .admit_two    (admit_two)
  );

  assign admission_pause = buffer_stalled;

  // COUNTERS
  logic counters_active;

  zpe_counters u_counters (
    .clk                (queue_clk),
    .rst_n              (core_rst_n),
    .zero_page          (count_zero),
    .pattern_page       (count_pattern),
    .materialized       (materialize_granted),
    .refused            (materialize_refused),
    .pattern_full       (count_pattern_full),
    .free_cancelled     (count_cancelled),
    .fill_error         (fill_error_seen),
    .active             (counters_active),
    .zero_pages         (count_values[0]),
    .pattern_pages      (count_values[1]),
    .materialized_pages (count_values[2]),
    .refused_pages      (count_values[3]),
    .pattern_full_pages (count_values[4]),
    .frees_cancelled    (count_values[5]),
    .fill_errors        (count_values[6])
  );

  // CLOCK ENABLES
  // The update buffers change only on pipe_clk, so their pending state can rise only in a cycle
  // after the gate was open. The gate takes it registered, and stays open for one cycle after
  // any other cause, which keeps the buffers' compare logic off its enable.
  logic pending_q;
  logic pipe_busy_q;
  logic pipe_busy;

  assign pipe_busy = init_active || s_in_valid || pipe_active || pending_q;
  assign pipe_enable = !core_rst_n || pipe_busy || pipe_busy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_q <= 1'b0;
      pipe_busy_q <= 1'b1;
    end else begin
      pending_q <= buffer_pending;
      pipe_busy_q <= pipe_busy;
    end
  end

  assign queue_enable = !core_rst_n || pipe_active || wait_active || fill_active || materialize_active ||
                        background_active || free_active || counters_active || dram_returning || grant_valid;
  assign dram_enable = !core_rst_n || dram_active || pipe_active || background_active || fill_active || materialize_active;
  assign response_enable = !core_rst_n || drs_active || ndr_active || pipe_active || dram_returning;
  assign link_enable = !core_rst_n || link_active;

  // SCAN
  assign scan_out = '0;

  // CHECKS
  single_fill: assert property (@(posedge clk) disable iff (!core_rst_n) !(dram_fill_valid) || (dram_fill_tag == 4'b0));
  pending_clocked: assert property (@(posedge clk) disable iff (!core_rst_n) !buffer_pending || pipe_enable);
  dram_return_clocked: assert property (@(posedge clk) disable iff (!core_rst_n) !dram_rd_valid || dram_enable);
  free_with_write: assert property (@(posedge clk) disable iff (!core_rst_n) !(free_push) || host_push);

  // IDLE CLOCK GATES
  // RTL simulation only, since netlists do not keep these names. A cycle is idle when the core
  // is ready and holds no work: no valid, credit or grant at any port, no request at A, in the
  // pipeline or in the wait queue, no DRAM read outstanding, no free queued and no
  // materialization. Each gate must be closed by the idle cycle that its check counts.
  let idle = ports_open && !m2s_req_valid && !m2s_rwd_valid && !s2m_drs_valid && !s2m_ndr_valid &&
             !dram_req_valid && !dram_wr_valid && !dram_rd_valid && !alloc_req_valid &&
             !alloc_alloc_credit && !alloc_free_credit && !alloc_grant_valid &&
             (a_count == '0) && !s_in_valid && (in_flight == '0) && queue_empty &&
             !u_dram_port.reads_outstanding && !free_active && !materialize_active;

  pipe_gate_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(idle && $past(idle, 1) && $past(idle, 2) && !$past(buffer_pending, 1) && !$past(buffer_pending, 2)) || !pipe_enable);
  queue_gate_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(idle && $past(idle, 1) && $past(idle, 2) && $past(idle, 3) && $past(idle, 4)) || !queue_enable);
  dram_gate_idle: assert property (@(posedge clk) disable iff (!core_rst_n) !(idle && $past(idle, 1)) || !dram_enable);
  response_gate_idle: assert property (@(posedge clk) disable iff (!core_rst_n) !(idle && $past(idle, 1)) || !response_enable);
  link_gate_idle: assert property (@(posedge clk) disable iff (!core_rst_n) !(idle && $past(idle, 1)) || !link_enable);

endmodule
