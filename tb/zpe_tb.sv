module zpe_tb;
  import zpe_ref_pkg::*;
  import zpe_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  real period_ns = 0.941;
  int hclk_ps = 4000;
  int hclk_phase_ps = 1370;
  string test_name = "workload";
  int seed = 1;
  int random_rounds = 3;
  bit arguments_read = 0;

  // DUT PORTS
  logic         m2s_req_valid;
  logic         m2s_req_ready;
  logic [3:0]   m2s_req_opcode;
  logic [30:0]  m2s_req_address;
  logic [15:0]  m2s_req_tag;
  logic         m2s_rwd_valid;
  logic         m2s_rwd_ready;
  logic [3:0]   m2s_rwd_opcode;
  logic [30:0]  m2s_rwd_address;
  logic [15:0]  m2s_rwd_tag;
  logic [511:0] m2s_rwd_data;
  logic [63:0]  m2s_rwd_byte_enable;
  logic         s2m_drs_valid;
  logic         s2m_drs_ready;
  logic [2:0]   s2m_drs_opcode;
  logic [15:0]  s2m_drs_tag;
  logic [511:0] s2m_drs_data;
  logic         s2m_drs_poison;
  logic         s2m_ndr_valid;
  logic         s2m_ndr_ready;
  logic [2:0]   s2m_ndr_opcode;
  logic [15:0]  s2m_ndr_tag;
  logic         dram_req_valid;
  logic         dram_req_ready;
  logic         dram_req_write;
  logic [30:0]  dram_req_address;
  logic [5:0]   dram_req_id;
  logic         dram_wr_valid;
  logic         dram_wr_ready;
  logic [511:0] dram_wr_data;
  logic [63:0]  dram_wr_mask;
  logic         dram_rd_valid;
  logic         dram_rd_ready;
  logic [511:0] dram_rd_data;
  logic [5:0]   dram_rd_id;
  logic         dram_rd_error;
  logic         alloc_req_valid;
  logic         alloc_req_free;
  logic [24:0]  alloc_req_page;
  logic         alloc_alloc_credit;
  logic         alloc_free_credit;
  logic         alloc_grant_valid;
  logic         alloc_grant_ok;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  zpe dut (
    .clk                 (clk),
    .hclk                (hclk),
    .rst_n               (rst_n),
    .hresetn             (hresetn),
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
    .s2m_drs_valid       (s2m_drs_valid),
    .s2m_drs_ready       (s2m_drs_ready),
    .s2m_drs_opcode      (s2m_drs_opcode),
    .s2m_drs_tag         (s2m_drs_tag),
    .s2m_drs_data        (s2m_drs_data),
    .s2m_drs_poison      (s2m_drs_poison),
    .s2m_ndr_valid       (s2m_ndr_valid),
    .s2m_ndr_ready       (s2m_ndr_ready),
    .s2m_ndr_opcode      (s2m_ndr_opcode),
    .s2m_ndr_tag         (s2m_ndr_tag),
    .dram_req_valid      (dram_req_valid),
    .dram_req_ready      (dram_req_ready),
    .dram_req_write      (dram_req_write),
    .dram_req_address    (dram_req_address),
    .dram_req_id         (dram_req_id),
    .dram_wr_valid       (dram_wr_valid),
    .dram_wr_ready       (dram_wr_ready),
    .dram_wr_data        (dram_wr_data),
    .dram_wr_mask        (dram_wr_mask),
    .dram_rd_valid       (dram_rd_valid),
    .dram_rd_ready       (dram_rd_ready),
    .dram_rd_data        (dram_rd_data),
    .dram_rd_id          (dram_rd_id),
    .dram_rd_error       (dram_rd_error),
    .alloc_req_valid     (alloc_req_valid),
    .alloc_req_free      (alloc_req_free),
    .alloc_req_page      (alloc_req_page),
    .alloc_alloc_credit  (alloc_alloc_credit),
    .alloc_free_credit   (alloc_free_credit),
    .alloc_grant_valid   (alloc_grant_valid),
    .alloc_grant_ok      (alloc_grant_ok),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  zpe_host_driver u_host (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .s2m_drs_ready       (s2m_drs_ready),
    .s2m_ndr_ready       (s2m_ndr_ready)
  );

  zpe_dram_model u_dram (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dram_req_valid      (dram_req_valid),
    .dram_req_ready      (dram_req_ready),
    .dram_req_write      (dram_req_write),
    .dram_req_address    (dram_req_address),
    .dram_req_id         (dram_req_id),
    .dram_wr_valid       (dram_wr_valid),
    .dram_wr_ready       (dram_wr_ready),
    .dram_wr_data        (dram_wr_data),
    .dram_wr_mask        (dram_wr_mask),
    .dram_rd_valid       (dram_rd_valid),
    .dram_rd_ready       (dram_rd_ready),
    .dram_rd_data        (dram_rd_data),
    .dram_rd_id          (dram_rd_id),
    .dram_rd_error       (dram_rd_error)
  );

  zpe_allocator_model u_allocator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .alloc_req_valid     (alloc_req_valid),
    .alloc_req_free      (alloc_req_free),
    .alloc_req_page      (alloc_req_page),
    .alloc_alloc_credit  (alloc_alloc_credit),
    .alloc_free_credit   (alloc_free_credit),
    .alloc_grant_valid   (alloc_grant_valid),
    .alloc_grant_ok      (alloc_grant_ok)
  );

  zpe_ahb_master u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp)
  );

  zpe_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .s2m_drs_valid       (s2m_drs_valid),
    .s2m_drs_ready       (s2m_drs_ready),
    .s2m_drs_opcode      (s2m_drs_opcode),
    .s2m_drs_tag         (s2m_drs_tag),
    .s2m_drs_data        (s2m_drs_data),
    .s2m_drs_poison      (s2m_drs_poison),
    .s2m_ndr_valid       (s2m_ndr_valid),
    .s2m_ndr_ready       (s2m_ndr_ready),
    .s2m_ndr_opcode      (s2m_ndr_opcode),
    .s2m_ndr_tag         (s2m_ndr_tag),
    .dram_req_valid      (dram_req_valid),
    .dram_req_ready      (dram_req_ready),
    .dram_req_write      (dram_req_write),
    .dram_req_address    (dram_req_address),
    .dram_req_id         (dram_req_id),
    .dram_wr_valid       (dram_wr_valid),
    .dram_wr_ready       (dram_wr_ready),
    .dram_wr_data        (dram_wr_data),
    .dram_wr_mask        (dram_wr_mask),
    .dram_rd_valid       (dram_rd_valid),
    .dram_rd_ready       (dram_rd_ready),
    .dram_rd_data        (dram_rd_data),
    .dram_rd_id          (dram_rd_id),
    .dram_rd_error       (dram_rd_error),
    .alloc_req_valid     (alloc_req_valid),
    .alloc_req_free      (alloc_req_free),
    .alloc_req_page      (alloc_req_page),
    .alloc_alloc_credit  (alloc_alloc_credit),
    .alloc_free_credit   (alloc_free_credit),
    .alloc_grant_valid   (alloc_grant_valid),
    .alloc_grant_ok      (alloc_grant_ok)
  );

  // CLOCK GENERATION
  // clk takes +period_ns. hclk runs on its own period and phase, so the two
  // domains drift against each other as they do on the chip.
  initial begin
    int period_ps;
    int high_ps;
    wait (arguments_read);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1;
      #((period_ps - high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    int high_ps;
    wait (arguments_read);
    high_ps = hclk_ps / 2;
    #(hclk_phase_ps / 1000.0);
    forever begin
      hclk = 1;
      #(high_ps / 1000.0) hclk = 0;
      #((hclk_ps - high_ps) / 1000.0);
    end
  end

  // ADDRESS PLAN
  localparam logic [13:0] LEAF_BASE_A = 14'h2A5;
  localparam logic [13:0] LEAF_BASE_B = 14'h1C3;
  localparam int STREAM_REGION = 16'h0040;
  localparam int DATA_REGION = 16'h0060;
  localparam int QUIET_LIMIT = 20000;

  function automatic logic [24:0] page_at(int region, int offset);
    return {16'(region), 9'(offset)};
  endfunction

  function automatic logic [30:0] address_at(logic [24:0] page, int line);
    return {page, 6'(line)};
  endfunction

  function automatic logic [127:0] random_pattern();
    logic [127:0] pattern;
    case ($urandom_range(2))
      0: pattern = {4{$urandom()}};
      1: pattern = {2{$urandom(), $urandom()}};
      default: pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
    endcase
    if (pattern == '0) pattern[0] = 1'b1;
    return pattern;
  endfunction

  function automatic logic [511:0] random_line();
    return filler(31'($urandom()), $urandom());
  endfunction

  function automatic logic [63:0] random_partial_enables();
    logic [63:0] enables;
    enables = {$urandom(), $urandom()};
    if (enables == '1) enables[0] = 1'b0;
    if (enables == '0) enables[5] = 1'b1;
    return enables;
  endfunction

  // REQUESTS
  function automatic void push_read(logic [30:0] address);
    host_request request = new();
    case ($urandom_range(7))
      0: request.opcode = OPCODE_MEM_RD_DATA;
      1: request.opcode = 4'($urandom_range(15, 3));
      default: request.opcode = OPCODE_MEM_RD;
    endcase
    request.address = address;
    control.read_queue.push_back(request);
  endfunction

  function automatic void push_invalidate(logic [30:0] address);
    host_request request = new();
    request.opcode = OPCODE_MEM_INV;
    request.address = address;
    control.read_queue.push_back(request);
  endfunction

  // A full line goes out as MemWr or as MemWrPtl with every enable set.
  function automatic void push_write(logic [30:0] address, logic [511:0] data);
    host_request request = new();
    request.write = 1;
    request.opcode = $urandom_range(7) == 0 ? OPCODE_MEM_WR_PTL : OPCODE_MEM_WR;
    request.address = address;
    request.data = data;
    request.byte_enable = request.opcode == OPCODE_MEM_WR ? 64'($urandom()) : '1;
    control.write_queue.push_back(request);
  endfunction

  function automatic void push_partial(logic [30:0] address, logic [511:0] data, logic [63:0] enables);
    host_request request = new();
    request.write = 1;
    request.opcode = $urandom_range(1) == 0 ? OPCODE_MEM_WR_PTL : 4'($urandom_range(15, 3));
    request.address = address;
    request.data = data;
    request.byte_enable = enables;
    control.write_queue.push_back(request);
  endfunction

  function automatic void push_page(logic [24:0] page, bit zero, logic [127:0] pattern);
    int stride;
    int start;
    stride = 2 * $urandom_range(31) + 1;
    start = $urandom_range(63);
    for (int i = 0; i < 64; i++) push_write(address_at(page, (start + i * stride) % 64), zero ? '0 : {4{pattern}});
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue_room(int depth);
    while (control.read_queue.size() >= depth || control.write_queue.size() >= depth) @(posedge clk);
  endtask

  task automatic wait_quiet(string where);
    int waited;
    waited = 0;
    while (!(control.queues_empty() && !m2s_req_valid && !m2s_rwd_valid && model.settled())) begin
      @(posedge clk);
      waited++;
      if (waited > QUIET_LIMIT) begin
        model.fail($sformatf("%s: no quiescence after %0d cycles: %s", where, waited, model.unsettled()));
        finish_run();
      end
    end
    cycles(24);
  endtask

  // CONFIGURATION
  logic [31:0] ctrl_written = '0;
  logic [13:0] base_written = '0;

  task automatic configure(logic [13:0] leaf_base, logic [31:0] ctrl);
    u_ahb.write_register(REG_LEAF_BASE, 32'(leaf_base));
    base_written = leaf_base;
    u_ahb.write_register(REG_CTRL, ctrl);
    ctrl_written = ctrl;
  endtask

  // Polls STATUS until the core is open and, with BASE_VALID written, has
  // latched its base. Elision is enabled in the model only then, and the
  // base is the one latched first after the core reset.
  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    bit want_latch;
    want_latch = (ctrl_written & CTRL_BASE_VALID) != 0;
    polls = 0;
    do begin
      u_ahb.read_register(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        model.fail($sformatf("core not ready, STATUS %h", status));
        finish_run();
      end
    end while (!((status & STATUS_CORE_READY) != 0 && (!want_latch || (status & STATUS_BASE_LATCHED) != 0)));
    if ((status & STATUS_CORE_IN_RESET) != 0) model.fail($sformatf("STATUS %h shows reset with the core ready", status));
    if (want_latch && !model.base_latched) model.latch_base(base_written);
    model.set_elision((ctrl_written & CTRL_ELIDE_EN) != 0 && model.base_latched);
  endtask

  // STATUS reads 0x4 after either reset until the first snapshot from clk
  // arrives, so it is polled until then.
  task automatic wait_status_snapshot(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      u_ahb.read_register(REG_STATUS, status);
      polls++;
      if (polls > 64) begin
        model.fail($sformatf("STATUS still %h after %0d reads", status, polls));
        return;
      end
    end while ((status & STATUS_CORE_IN_RESET) != 0);
  endtask

  task automatic expect_status(logic [31:0] expected);
    logic [31:0] status;
    wait_status_snapshot(status);
    if (status !== expected) model.fail($sformatf("STATUS reads %h, expected %h", status, expected));
  endtask

  // Counters reach hclk through a continuous snapshot, so they are read only
  // after the traffic has settled for a few snapshot periods.
  task automatic check_counters(string where);
    logic [31:0] value;
    repeat (16) @(posedge hclk);
    if (rst_n) wait_status_snapshot(value);
    for (int i = 0; i < COUNTERS; i++) begin
      u_ahb.read_register(REG_COUNTER_FIRST + 8'(4 * i), value);
      if (value !== model.counters[i]) begin
        model.fail($sformatf("%s: counter at %h reads %0d, expected %0d", where, REG_COUNTER_FIRST + 8'(4 * i), value, model.counters[i]));
      end
    end
  endtask

  // RESETS
  real reset_min_ns;

  task automatic assert_resets(bit core, bit host);
    if (core) begin
      rst_n = 0;
      model.core_reset();
    end
    if (host) begin
      hresetn = 0;
      ctrl_written = '0;
      base_written = '0;
      model.set_elision(0);
    end
  endtask

  task automatic pulse_reset(bit core, bit host, real length_ns);
    assert_resets(core, host);
    #(length_ns);
    if (core) rst_n = 1;
    if (host) hresetn = 1;
  endtask

  // The resets start high and fall just after time 0, before any clock edge.
  // A reset that is low from time 0 has no falling edge, so a simulator never
  // applies the asynchronous assertion of the reset synchronizers and the
  // flops keep their start values until a clock edge samples the pin.
  task automatic bring_up(logic [13:0] leaf_base, logic [31:0] ctrl);
    if ($realtime == 0) #(0.05);
    assert_resets(1, 1);
    #(reset_min_ns * 2.0);
    hresetn = 1;
    #(reset_min_ns / 3.0);
    rst_n = 1;
    u_ahb.expect_register(REG_ID, ID_VALUE, '1);
    configure(leaf_base, ctrl);
    wait_core_ready();
  endtask

  // STREAMS AND TRAFFIC
  typedef struct {
    logic [24:0] page;
    bit zero;
    logic [127:0] pattern;
    int written;
    int stride;
    int start;
  } stream_t;

  stream_t streams[$];
  logic [24:0] next_fresh_page = page_at(STREAM_REGION, 0);
  logic [24:0] data_pages[$];
  logic [24:0] reserved_pages[$];

  typedef struct {
    int stream_write;
    int elided_read;
    int data_read;
    int data_write;
    int partial_write;
    int materialize;
    int invalidate;
    int stream_read;
    int side_step;
  } mix_t;

  function automatic logic [24:0] fresh_page();
    logic [24:0] page;
    do begin
      page = next_fresh_page;
      next_fresh_page = next_fresh_page + 25'd1;
    end while (page inside {data_pages} || page inside {reserved_pages});
    return page;
  endfunction

  function automatic stream_t new_stream();
    stream_t stream;
    stream.page = fresh_page();
    stream.zero = $urandom_range(1);
    stream.pattern = random_pattern();
    stream.written = 0;
    stream.stride = 2 * $urandom_range(31) + 1;
    stream.start = $urandom_range(63);
    return stream;
  endfunction

  function automatic void open_streams(int count);
    while (streams.size() < count) streams.push_back(new_stream());
  endfunction

  // A class-none line drops each open page from the tracker, so no page
  // outlives a change of the elision setting half written.
  function automatic void abandon_streams();
    foreach (streams[i]) push_write(address_at(streams[i].page, 0), random_line());
    streams.delete();
  endfunction

  function automatic void push_stream_write();
    int index;
    int line;
    logic [511:0] data;
    if (streams.size() == 0) return;
    index = $urandom_range(streams.size() - 1);
    data = streams[index].zero ? '0 : {4{streams[index].pattern}};
    line = (streams[index].start + streams[index].written * streams[index].stride) % 64;
    push_write(address_at(streams[index].page, line), data);
    streams[index].written++;
    if (streams[index].written == 64) streams[index] = new_stream();
  endfunction

  // Side steps of a stream: a line written again, which must not count
  // twice, or a line that spoils the page and drops it from the tracker.
  // Only streams with a tracker entry take them, so the tracker never holds
  // more pages than there are streams.
  function automatic void push_stream_side_step();
    int index;
    int line;
    logic [511:0] data;
    if (streams.size() == 0) return;
    index = $urandom_range(streams.size() - 1);
    if (streams[index].written == 0) return;
    data = streams[index].zero ? '0 : {4{streams[index].pattern}};
    if ($urandom_range(1) == 0) begin
      line = (streams[index].start + $urandom_range(streams[index].written - 1) * streams[index].stride) % 64;
      push_write(address_at(streams[index].page, line), data);
      return;
    end
    line = (streams[index].start + streams[index].written * streams[index].stride) % 64;
    case ($urandom_range(2))
      0: push_write(address_at(streams[index].page, line), random_line());
      1: push_partial(address_at(streams[index].page, line), data, random_partial_enables());
      default: push_write(address_at(streams[index].page, line), streams[index].zero ? {4{random_pattern()}} : '0);
    endcase
    streams[index] = new_stream();
  endfunction

  function automatic bit pick_elided(output logic [24:0] page);
    int size;
    size = model.elided_pages.size();
    for (int attempt = 0; attempt < 4 && size != 0; attempt++) begin
      page = model.elided_pages[$urandom_range(size - 1)];
      if (model.page_elided(page)) return 1;
    end
    return 0;
  endfunction

  function automatic logic [30:0] data_address();
    return address_at(data_pages[$urandom_range(data_pages.size() - 1)], $urandom_range(63));
  endfunction

  function automatic void push_random(mix_t mix, bit allow_materialize);
    int total;
    int pick;
    logic [24:0] page;
    total = mix.stream_write + mix.elided_read + mix.data_read + mix.data_write + mix.partial_write
            + mix.materialize + mix.invalidate + mix.stream_read + mix.side_step;
    pick = $urandom_range(total - 1);
    if (pick < mix.stream_write) begin
      push_stream_write();
      return;
    end
    pick -= mix.stream_write;
    if (pick < mix.elided_read) begin
      if (pick_elided(page)) push_read(address_at(page, $urandom_range(63)));
      else push_read(data_address());
      return;
    end
    pick -= mix.elided_read;
    if (pick < mix.data_read) begin
      push_read(data_address());
      return;
    end
    pick -= mix.data_read;
    if (pick < mix.data_write) begin
      push_write(data_address(), random_line());
      return;
    end
    pick -= mix.data_write;
    if (pick < mix.partial_write) begin
      push_partial(data_address(), random_line(), random_partial_enables());
      return;
    end
    pick -= mix.partial_write;
    if (pick < mix.materialize) begin
      if (allow_materialize && pick_elided(page)) push_partial(address_at(page, $urandom_range(63)), random_line(), random_partial_enables());
      return;
    end
    pick -= mix.materialize;
    if (pick < mix.invalidate) begin
      push_invalidate(data_address());
      return;
    end
    pick -= mix.invalidate;
    if (pick < mix.side_step) begin
      push_stream_side_step();
      return;
    end
    if (streams.size() != 0) begin
      int index;
      index = $urandom_range(streams.size() - 1);
      push_read(address_at(streams[index].page, $urandom_range(63)));
    end
  endfunction

  task automatic random_traffic(int count, mix_t mix, bit allow_materialize);
    repeat (count) begin
      @(posedge clk);
      if (control.read_queue.size() < 2 && control.write_queue.size() < 2) push_random(mix, allow_materialize);
    end
  endtask

  function automatic mix_t default_mix();
    mix_t mix;
    mix.stream_write = 30;
    mix.elided_read = 25;
    mix.data_read = 12;
    mix.data_write = 8;
    mix.partial_write = 6;
    mix.materialize = 3;
    mix.invalidate = 3;
    mix.stream_read = 4;
    mix.side_step = 2;
    return mix;
  endfunction

  function automatic mix_t quiet_mix();
    mix_t mix;
    mix = default_mix();
    mix.stream_write = 0;
    mix.stream_read = 0;
    mix.side_step = 0;
    return mix;
  endfunction

  function automatic void make_data_pages();
    data_pages.delete();
    for (int i = 0; i < 8; i++) data_pages.push_back(page_at(DATA_REGION, 37 * i));
    for (int i = 0; i < 8; i++) data_pages.push_back(page_at(STREAM_REGION + 1, 200 + i));
    for (int i = 0; i < 4; i++) data_pages.push_back(page_at(STREAM_REGION, 500 + i));
    for (int i = 0; i < 2; i++) data_pages.push_back(page_at(16'hC0A0 + 16'(977 * i), 61 + 300 * i));
  endfunction

  task automatic commit_pages(logic [24:0] pages[$], bit zero[$], logic [127:0] patterns[$]);
    for (int line = 0; line < 64; line++) begin
      foreach (pages[i]) begin
        wait_queue_room(8);
        push_write(address_at(pages[i], line), zero[i] ? '0 : {4{patterns[i]}});
      end
    end
    wait_quiet("commit");
  endtask

  task automatic commit_and_read(int count);
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    for (int i = 0; i < count; i++) begin
      pages.push_back(fresh_page());
      zero.push_back($urandom_range(1));
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    foreach (pages[i]) read_page_lines(pages[i], 6);
    wait_quiet("elided reads");
  endtask

  task automatic read_page_lines(logic [24:0] page, int count);
    for (int i = 0; i < count; i++) begin
      wait_queue_room(4);
      push_read(address_at(page, $urandom_range(63)));
    end
  endtask

  // FIGURES AND END OF RUN
  task automatic finish_run();
    if (model.elided_reads_measured != 0) $display("FIGURE elided_read_cycles %0d", model.worst_elided_read);
    $display("run %s: %0d requests, %0d elided reads measured, worst DRAM data wait %0d cycles, %0d idle stretches checked",
             test_name, control.accepted_requests, model.elided_reads_measured, u_scoreboard.worst_dram_data_wait,
             u_scoreboard.idle_stretches_checked);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (arguments_read);
    #(400_000.0);
    model.fail("watchdog: run exceeded 400 us");
    finish_run();
  end

  // TESTS
  // WINDOWS WITH BOTH CHANNELS BUSY
  longint window_cycle;
  longint window_busy;

  function automatic void open_window();
    window_cycle = control.clk_cycle;
    window_busy = control.busy_cycles;
    control.idle_cycles_seen.delete();
  endfunction

  // Both channels offer a request on every edge of the window, so every
  // cycle must take one.
  function automatic void close_window(string where);
    longint length;
    longint empty;
    length = control.clk_cycle - window_cycle;
    empty = length - (control.busy_cycles - window_busy);
    $display("%s: %0d cycles, %0d requests, %0d cycles with none accepted", where, length,
             control.busy_cycles - window_busy, empty);
    foreach (control.idle_cycles_seen[i]) $display("%s: no request accepted on cycle %0d", where, control.idle_cycles_seen[i]);
    if (empty != 0) model.fail($sformatf("%s: %0d of %0d cycles with no request accepted", where, empty, length));
  endfunction

  // Block 5 of SHARED_REGION shares its leaf set with block 5 of
  // ALONE_REGION and takes way 1. A commit there buffers a row of way 1 in
  // the middle of streams and reads of blocks 0 and 1 of ALONE_REGION, each
  // alone in its set. Their lookups read the way 1 macro as well, as the
  // victim beside the hit.
  localparam int ALONE_REGION = 16'h0072;
  localparam int SHARED_REGION = 16'h0082;

  task automatic phase_shared_set_row();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] warm_pages[$];
    logic [24:0] shared_page;
    logic [24:0] resume_page;
    longint first_count;

    // installs: block 5 in both regions, then warm pages in blocks 0 and 1
    for (int step = 0; step < 3; step++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      case (step)
        0: pages.push_back(page_at(ALONE_REGION, 160));
        1: pages.push_back(page_at(SHARED_REGION, 160));
        default: for (int i = 0; i < 8; i++) pages.push_back(page_at(ALONE_REGION, 32 * (i % 2) + i / 2));
      endcase
      foreach (pages[i]) begin
        zero.push_back(i % 2 == 0);
        patterns.push_back(random_pattern());
        reserved_pages.push_back(pages[i]);
      end
      commit_pages(pages, zero, patterns);
    end
    warm_pages = pages;
    shared_page = page_at(SHARED_REGION, 161);

    // the shared page is the stream opened after 300 writes
    next_fresh_page = page_at(ALONE_REGION, 0);
    streams.delete();
    open_streams(8);
    for (int i = 0; i < 2000; i++) begin
      if (i == 300) begin
        resume_page = next_fresh_page;
        next_fresh_page = shared_page;
      end
      push_stream_write();
      if (next_fresh_page == shared_page + 25'd1) next_fresh_page = resume_page;
      push_read(address_at(warm_pages[$urandom_range(warm_pages.size() - 1)], $urandom_range(63)));
    end
    first_count = control.accepted_requests;
    while (control.accepted_requests < first_count + 256) @(posedge clk);
    open_window();
    cycles(3000);
    if (control.read_queue.size() == 0 || control.write_queue.size() == 0) model.fail("shared set row: out of requests inside the window");
    if (!model.page_elided(shared_page)) model.fail("shared set row: the shared page did not commit inside the window");
    close_window("shared set row");
    abandon_streams();
    wait_quiet("shared set row");
  endtask

  // Block 6 of BESIDE_REGION is the only block in its leaf set. Its pages are
  // written one after another, and each page is read from the fourth-last of
  // its lines on, beside the writes that complete it. A read taken on the
  // edge after the completing write is one stage behind it.
  localparam int BESIDE_REGION = 16'h00A4;
  localparam int BESIDE_FIRST = 192;
  localparam int BESIDE_READ_FROM = 60;
  localparam int BESIDE_SAFE_LINES = 52;

  bit completing_lines[bit [30:0]];
  logic [24:0] completed_page = '0;
  longint beside_edge = 0;
  longint completed_edge = -2;
  longint reads_behind_commit = 0;

  always @(posedge clk) begin
    beside_edge++;
    if (m2s_req_valid && m2s_req_ready && m2s_req_opcode != OPCODE_MEM_INV
        && m2s_req_address[30:6] == completed_page && beside_edge == completed_edge + 1) begin
      reads_behind_commit++;
    end
    if (m2s_rwd_valid && m2s_rwd_ready && completing_lines.exists(m2s_rwd_address)) begin
      completed_page = m2s_rwd_address[30:6];
      completed_edge = beside_edge;
    end
  end

  // A page is read only at the first BESIDE_SAFE_LINES lines in its write
  // order, at least eight writes ahead of the read. Each read then has the
  // same data on either side of the commit, also when the two are taken on
  // one edge.
  task automatic phase_read_beside_commit();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] elided[$];
    logic [24:0] last_page;
    int last_lines[$];
    int lines[$];
    longint first_count;
    longint first_behind;

    // install: two pages of the block
    for (int i = 0; i < 2; i++) begin
      pages.push_back(page_at(BESIDE_REGION, BESIDE_FIRST + i));
      zero.push_back(i == 0);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    elided.push_back(pages[0]);
    last_page = pages[1];
    for (int line = 0; line < BESIDE_SAFE_LINES; line++) last_lines.push_back(line);

    // one page at a time, a read beside every write
    control.read_beside_write = 1;
    for (int offset = 2; offset < 32; offset++) begin
      logic [24:0] page;
      bit page_zero;
      logic [127:0] pattern;
      int stride;
      int start;
      page = page_at(BESIDE_REGION, BESIDE_FIRST + offset);
      page_zero = $urandom_range(1);
      pattern = random_pattern();
      stride = 2 * $urandom_range(31) + 1;
      start = $urandom_range(63);
      lines.delete();
      for (int i = 0; i < 64; i++) begin
        lines.push_back((start + i * stride) % 64);
        push_write(address_at(page, lines[i]), page_zero ? '0 : {4{pattern}});
        if (i == 63) completing_lines[address_at(page, lines[i])] = 1;
        if (i == BESIDE_READ_FROM) begin
          elided.push_back(last_page);
          last_page = page;
          last_lines = lines[0:BESIDE_SAFE_LINES - 1];
        end
        if (i >= BESIDE_READ_FROM || $urandom_range(1) == 0) push_read(address_at(last_page, last_lines[$urandom_range(BESIDE_SAFE_LINES - 1)]));
        else push_read(address_at(elided[$urandom_range(elided.size() - 1)], $urandom_range(63)));

        // The block takes two requests from one channel and then two from
        // the other. A line written twice in half the pages moves the
        // completing write between the first and second place of its pair.
        if (i == 62 && $urandom_range(1) == 0) begin
          push_write(address_at(page, lines[BESIDE_SAFE_LINES]), page_zero ? '0 : {4{pattern}});
          push_read(address_at(last_page, last_lines[$urandom_range(BESIDE_SAFE_LINES - 1)]));
        end
      end
    end

    // steady window, after 256 requests
    first_count = control.accepted_requests;
    while (control.accepted_requests < first_count + 256) @(posedge clk);
    first_behind = reads_behind_commit;
    open_window();
    cycles(3000);
    if (control.read_queue.size() == 0 || control.write_queue.size() == 0) model.fail("read beside commit: out of requests inside the window");
    $display("read beside commit: %0d reads taken on the edge after the completing write of their page",
             reads_behind_commit - first_behind);
    if (reads_behind_commit == first_behind) model.fail("read beside commit: no read one edge behind its commit");
    close_window("read beside commit");
    wait_quiet("read beside commit");
    control.read_beside_write = 0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] warm_pages[$];
    longint first_count;
    longint first_cycle;
    longint last_count;
    longint last_cycle;
    longint first_busy;
    real gbps;

    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);

    // warm-up: elided pages in block 0, blocks 1 to 3 resident
    for (int group = 0; group < 2; group++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 8; i++) begin
        pages.push_back(page_at(STREAM_REGION, 8 * group + i));
        zero.push_back(i % 2 == 0);
        patterns.push_back(random_pattern());
        warm_pages.push_back(page_at(STREAM_REGION, 8 * group + i));
      end
      commit_pages(pages, zero, patterns);
    end
    for (int block = 1; block < 4; block++) push_read(address_at(page_at(STREAM_REGION, 32 * block), 0));
    wait_quiet("warm-up");

    // steady window, after 256 requests of the same traffic
    next_fresh_page = page_at(STREAM_REGION, 32);
    streams.delete();
    open_streams(8);
    first_count = control.accepted_requests;
    for (int i = 0; i < 2600; i++) begin
      push_stream_write();
      push_read(address_at(warm_pages[$urandom_range(warm_pages.size() - 1)], $urandom_range(63)));
    end
    while (control.accepted_requests < first_count + 256) @(posedge clk);
    first_count = control.accepted_requests;
    first_cycle = control.clk_cycle;
    first_busy = control.busy_cycles;
    control.idle_cycles_seen.delete();
    cycles(3000);
    last_count = control.accepted_requests;
    last_cycle = control.clk_cycle;
    if (control.read_queue.size() == 0 || control.write_queue.size() == 0) model.fail("workload ran out of requests inside the window");
    gbps = 64.0 * real'(last_count - first_count) / (real'(last_cycle - first_cycle) * period_ns);
    $display("FIGURE sustained_gbps %.2f", gbps);
    $display("steady window: %0d cycles, %0d requests, %0d cycles with none accepted",
             last_cycle - first_cycle, last_count - first_count, (last_cycle - first_cycle) - (control.busy_cycles - first_busy));
    foreach (control.idle_cycles_seen[i]) begin
      if (control.idle_cycles_seen[i] <= last_cycle) $display("steady window: no request accepted on cycle %0d", control.idle_cycles_seen[i]);
    end

    wait_quiet("workload");
    check_counters("workload");
    phase_shared_set_row();
    phase_read_beside_commit();
    check_counters("workload phases");
  endtask

  // IDLE
  task automatic test_idle();
    logic [30:0] address;
    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    cycles(3000);
    address = address_at(data_pages[0], 5);
    push_write(address, random_line());
    push_read(address);
    wait_quiet("idle");
    expect_status(STATUS_CORE_READY | STATUS_BASE_LATCHED);
  endtask

  // ORDINARY OPERATION
  // Two pattern pages of one pattern-table set complete on consecutive
  // cycles, then a third finds both ways taken and stays backed.
  task automatic phase_pattern_set();
    logic [24:0] first;
    logic [24:0] second;
    logic [24:0] third;
    logic [127:0] first_pattern;
    logic [127:0] second_pattern;
    first = 25'h0_1000;
    second = 25'h0_1100;
    third = 25'h0_1200;
    first_pattern = random_pattern();
    second_pattern = random_pattern();

    push_page(25'h0_1010, 1, '0);
    wait_quiet("pattern set, summary");
    push_read(address_at(second, 0));
    wait_quiet("pattern set, fill");

    for (int line = 0; line < 64; line++) begin
      wait_queue_room(8);
      push_write(address_at(first, line), {4{first_pattern}});
      push_write(address_at(second, line), {4{second_pattern}});
    end
    wait_quiet("pattern set, commits");
    read_page_lines(first, 8);
    read_page_lines(second, 8);
    push_page(third, 0, random_pattern());
    wait_quiet("pattern set, full");
    read_page_lines(third, 4);
    read_page_lines(first, 4);
    wait_quiet("pattern set, reads");

    // the other order, in set 5
    first = 25'h0_3005;
    second = 25'h0_3105;
    push_page(25'h0_3015, 1, '0);
    wait_quiet("pattern set, second summary");
    push_read(address_at(second, 0));
    wait_quiet("pattern set, second fill");
    for (int line = 0; line < 64; line++) begin
      wait_queue_room(8);
      push_write(address_at(second, line), {4{second_pattern}});
      push_write(address_at(first, line), {4{first_pattern}});
    end
    wait_quiet("pattern set, commits in the other order");
    read_page_lines(first, 8);
    read_page_lines(second, 8);
    wait_quiet("pattern set, reads in the other order");
  endtask

  // More pattern commits than the pattern table's update buffer holds, so
  // the first ones are read back from the macros. Each set gets both ways.
  task automatic phase_pattern_churn();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] all_pages[$];
    for (int group = 0; group < 2; group++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 7; i++) begin
        pages.push_back({17'(16'h0A00 + 16'(group)), 8'h20 + 8'(i)});
        zero.push_back(0);
        patterns.push_back(random_pattern());
      end
      commit_pages(pages, zero, patterns);
      foreach (pages[i]) all_pages.push_back(pages[i]);
    end
    foreach (all_pages[i]) read_page_lines(all_pages[i], 2);
    wait_quiet("pattern churn, reads");
  endtask

  task automatic phase_response_back_pressure();
    logic [24:0] page;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (pick_elided(page)) push_read(address_at(page, $urandom_range(63)));
      end
      cycles(k + 2);
      control.drs_hold_low = 1;
      cycles(2);
      control.drs_hold_low = 0;
      wait_quiet("DRS back-pressure");
    end
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 3; i++) push_write(data_address(), random_line());
      cycles(k + 2);
      control.ndr_hold_low = 1;
      cycles(2);
      control.ndr_hold_low = 0;
      wait_quiet("NDR back-pressure");
    end
    control.drs_ready_percent = 50;
    control.ndr_ready_percent = 50;
    open_streams(4);
    random_traffic(1500, default_mix(), 1);
    control.drs_ready_percent = 100;
    control.ndr_ready_percent = 100;
    wait_quiet("random back-pressure");
  endtask

  // One read served from DRAM ahead of an unbroken run of synthesized reads.
  task automatic phase_starvation();
    logic [24:0] elided[$];
    bit zero[$];
    logic [127:0] patterns[$];
    for (int i = 0; i < 4; i++) begin
      elided.push_back(fresh_page());
      zero.push_back(i % 2 == 0);
      patterns.push_back(random_pattern());
    end
    commit_pages(elided, zero, patterns);
    for (int round = 0; round < 6; round++) begin
      push_read(data_address());
      for (int i = 0; i < 120; i++) begin
        wait_queue_room(4);
        push_read(address_at(elided[$urandom_range(elided.size() - 1)], $urandom_range(63)));
      end
      wait_quiet("starvation");
    end
  endtask

  // A read served from DRAM, then the commit of its page, then a read of the
  // same line that the block synthesizes. Either response may leave first,
  // and each must carry the data of its place in request order.
  task automatic phase_same_line_order();
    logic [24:0] page;
    logic [30:0] address;
    longint target;
    control.dram_latency_min = 40;
    control.dram_latency_max = 60;
    for (int round = 0; round < 2; round++) begin
      page = page_at(8, 24 + round);
      address = address_at(page, 5);
      for (int line = 0; line < 63; line++) push_write(address_at(page, line == 5 ? 63 : line), '0);
      wait_quiet("same line, 63 lines");
      target = control.accepted_reads + 1;
      push_read(address);
      while (control.accepted_reads < target) @(posedge clk);
      target = control.accepted_writes + 1;
      push_write(address, '0);
      while (control.accepted_writes < target) @(posedge clk);
      push_read(address);
      wait_quiet("same line order");
    end
    control.dram_latency_min = 10;
    control.dram_latency_max = 40;
  endtask

  // A partial write lands k cycles after the 64th line of its page, while
  // DRAM back-pressure holds the page's free in its queue.
  task automatic phase_free_race();
    logic [24:0] page;
    longint target;
    int line;
    control.dram_req_ready_percent = 40;
    for (int k = 1; k <= 12; k++) begin
      page = page_at(8, k);
      target = control.accepted_writes + 64;
      push_page(page, k % 2 == 1, random_pattern());
      while (control.accepted_writes < target) @(posedge clk);
      cycles(k - 1);
      line = $urandom_range(63);
      push_partial(address_at(page, line), random_line(), random_partial_enables());
      push_read(address_at(page, line));
      push_read(address_at(page, (line + 17) % 64));
      wait_quiet("free race");
    end
    control.dram_req_ready_percent = 100;
  endtask

  // Long DRAM latency with a read in every cycle uses up the 64 read ids.
  task automatic phase_read_ids();
    control.dram_latency_min = 90;
    control.dram_latency_max = 130;
    for (int i = 0; i < 160; i++) begin
      wait_queue_room(4);
      push_read(data_address());
    end
    wait_quiet("read ids");
    control.dram_latency_min = 10;
    control.dram_latency_max = 40;
  endtask

  // The 64th line of a page is accepted while dram_req_ready is held low, so
  // the page's free must wait for that line's command. A write to the page k
  // cycles later finds the free still queued and cancels it.
  task automatic phase_free_held();
    logic [24:0] page;
    longint target;
    int last;
    for (int k = 0; k <= 8; k++) begin
      page = page_at(12, k);
      last = $urandom_range(63);
      for (int line = 0; line < 64; line++) begin
        if (line != last) push_write(address_at(page, line), k % 2 == 0 ? '0 : {4{128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0}});
      end
      wait_quiet("free held, 63 lines");
      control.dram_req_hold_low = 1;
      cycles(2);
      target = control.accepted_writes + (k == 1 ? 2 : 1);
      push_write(address_at(page, last), k % 2 == 0 ? '0 : {4{128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0}});
      if (k == 1) push_partial(address_at(page, last), random_line(), random_partial_enables());
      while (control.accepted_writes < target) @(posedge clk);
      if (k >= 2) begin
        cycles(k - 2);
        target = control.accepted_writes + 1;
        if (k % 2 == 1) push_partial(address_at(page, last), random_line(), random_partial_enables());
        else push_write(address_at(page, (last + k) % 64), random_line());
        while (control.accepted_writes < target) @(posedge clk);
      end
      push_read(address_at(page, last));
      push_read(address_at(page, (last + k) % 64));
      cycles(60);
      control.dram_req_hold_low = 0;
      wait_quiet("free held");
    end
  endtask

  // Leaf lines hold stale states until their region is cleared, so every fill
  // in a region must follow its two clears on dram_req.
  task automatic phase_region_clear(int region);
    logic [24:0] committed;
    logic [24:0] near;
    logic [24:0] far;
    for (int half = 0; half < 2; half++) model.dram[{model.base, 16'(region), 1'(half)}] = random_line();
    committed = page_at(region, $urandom_range(31));
    near = page_at(region, 32 + $urandom_range(31));
    far = page_at(region, 256 + 32 * $urandom_range(7) + $urandom_range(31));
    reserved_pages.push_back(committed);
    reserved_pages.push_back(near);
    reserved_pages.push_back(far);
    push_page(committed, 1, '0);
    wait_quiet("region clear, commit");
    push_read(address_at(near, 4));
    push_partial(address_at(far, 9), random_line(), random_partial_enables());
    push_read(address_at(far, 9));
    push_write(address_at(near, 4), random_line());
    push_read(address_at(near, 4));
    push_read(address_at(committed, 9));
    wait_quiet("region clear, fills");
  endtask

  // Regions {tag, 5} get their summary bits from commits in leaf set 0x50, so
  // the blocks of sets 0x51 to 0x5F in them are absent and need fills.
  localparam logic [11:0] FILL_TAG = 12'h030;

  function automatic logic [24:0] block_page(int tag_offset, logic [7:0] set, int page);
    return {FILL_TAG + 12'(tag_offset), set, 5'(page)};
  endfunction

  task automatic prepare_fill_regions();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    for (int group = 0; group < 2; group++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 8; i++) begin
        pages.push_back(block_page(8 * group + i, 8'h50, i));
        zero.push_back(1);
        patterns.push_back('0);
      end
      commit_pages(pages, zero, patterns);
    end
  endtask

  // A fill installs its block while reads of another block of the set are
  // between their tag read and R. Each block must be filled once.
  task automatic phase_fill_bypass();
    logic [7:0] set;
    longint reads_before;
    longint target;
    for (int d = 1; d <= 6; d++) begin
      set = 8'h50 + 8'(d);
      reads_before = control.leaf_reads;
      target = control.leaf_returns + 1;
      push_read(address_at(block_page(0, set, d), 1));
      while (control.leaf_returns < target) @(posedge clk);
      cycles(d);
      push_read(address_at(block_page(1, set, d), 2));
      push_read(address_at(block_page(0, set, d + 1), 3));
      push_read(address_at(block_page(1, set, d + 2), 4));
      wait_quiet("fill bypass");
      if (control.leaf_reads - reads_before != 2) begin
        model.fail($sformatf("fill bypass, set %h: %0d leaf reads for 2 blocks", set, control.leaf_reads - reads_before));
      end
    end
  endtask

  // Page A misses behind the fill of page B of the same set, replays, misses
  // again and fills its own block. A read of A during that fill must see the
  // write.
  task automatic phase_replay_order();
    logic [24:0] page_a;
    logic [24:0] page_b;
    control.dram_latency_min = 60;
    control.dram_latency_max = 60;
    for (int round = 0; round < 3; round++) begin
      page_a = block_page(2 + 2 * round, 8'h58, 3);
      page_b = block_page(3 + 2 * round, 8'h58, 7);
      push_read(address_at(page_b, 0));
      cycles(2);
      push_partial(address_at(page_a, 5), random_line(), random_partial_enables());
      cycles(40 + 30 * round);
      push_read(address_at(page_a, 5));
      cycles(20);
      push_read(address_at(page_a, 5));
      wait_quiet("replay order");
    end
    control.dram_latency_min = 10;
    control.dram_latency_max = 40;
  endtask

  // responses held behind fills
  // The bounds allow one response more than the queue sizes of the
  // specification, for the response presented on the held port.
  localparam int NDR_QUEUE_PLACES = 16;
  localparam int SYNTH_QUEUE_PLACES = 8;

  task automatic phase_held_responses();
    longint writes_before;
    longint reads_before;
    logic [24:0] page;
    control.dram_latency_min = 40;
    control.dram_latency_max = 80;
    control.drs_hold_low = 1;
    control.ndr_hold_low = 1;
    for (int i = 0; i < 16; i++) begin
      push_partial(address_at(block_page(i, 8'h5A, i), 1), random_line(), random_partial_enables());
      push_read(address_at(block_page(i, 8'h5A, i), 1));
      push_read(address_at(block_page(15 - i, 8'h5B, i), 2));
    end
    cycles(600);
    control.drs_hold_low = 0;
    control.ndr_hold_low = 0;
    wait_quiet("held responses");
    control.dram_latency_min = 10;
    control.dram_latency_max = 40;

    // A held NDR port stops the writes once every NDR place is taken.
    control.ndr_hold_low = 1;
    writes_before = control.accepted_writes;
    for (int i = 0; i < NDR_QUEUE_PLACES + 8; i++) push_write(data_address(), random_line());
    cycles(300);
    if (control.accepted_writes - writes_before > NDR_QUEUE_PLACES + 1) begin
      model.fail($sformatf("%0d writes accepted with NDR held low", control.accepted_writes - writes_before));
    end
    control.ndr_hold_low = 0;
    wait_quiet("writes with NDR held");

    // A held DRS port stops the elided reads once every synthesized place is taken.
    control.drs_hold_low = 1;
    reads_before = control.accepted_reads;
    for (int i = 0; i < SYNTH_QUEUE_PLACES + 8; i++) begin
      if (pick_elided(page)) push_read(address_at(page, $urandom_range(63)));
    end
    cycles(300);
    if (control.accepted_reads - reads_before > SYNTH_QUEUE_PLACES + 1) begin
      model.fail($sformatf("%0d elided reads accepted with DRS held low", control.accepted_reads - reads_before));
    end
    control.drs_hold_low = 0;
    wait_quiet("elided reads with DRS held");
  endtask

  // ten blocks of one leaf set, slow fills
  task automatic phase_set_pressure();
    control.dram_latency_min = 80;
    control.dram_latency_max = 120;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 10; i++) begin
        logic [24:0] page;
        page = block_page((3 * i + round) % 10, 8'h5F, i);
        wait_queue_room(4);
        if (i % 3 == 0) push_partial(address_at(page, round), random_line(), random_partial_enables());
        push_read(address_at(page, round));
        push_read(address_at(page, 63 - round));
      end
    end
    wait_quiet("set pressure");
    control.dram_latency_min = 10;
    control.dram_latency_max = 40;
  endtask

  // Commits of two blocks of one leaf set on consecutive cycles write two
  // ways of one leaf row.
  task automatic phase_leaf_set_commits();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    for (int round = 0; round < 2; round++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 3; i++) begin
        pages.push_back(block_page(4 * round + i, 8'h5C, 3 + 7 * i));
        zero.push_back(round == 0 || i == 1);
        patterns.push_back(random_pattern());
        push_read(address_at(block_page(4 * round + i, 8'h5C, 30), 0));
      end
      wait_quiet("leaf set commits, fills");
      commit_pages(pages, zero, patterns);
      foreach (pages[i]) read_page_lines(pages[i], 3);
      wait_quiet("leaf set commits, reads");
    end
  endtask

  // Commits in eight blocks of set 0x5D, one per way, land on consecutive
  // cycles while reads of set 0x5E keep the leaf data macros busy, so the
  // rows of one set wait side by side in the row buffer before they retire.
  // The rows of 0x5E are pushed out of the buffer first by commits in sets
  // 0x57 and 0x59, so every read of 0x5E reads its macro.
  task automatic phase_leaf_row_collisions();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] busy_pages[$];
    bit writes_done;

    for (int i = 0; i < 8; i++) begin
      pages.push_back(block_page(i, 8'h5E, 1));
      zero.push_back(1);
      patterns.push_back('0);
    end
    commit_pages(pages, zero, patterns);
    busy_pages = pages;

    for (int group = 0; group < 2; group++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 6; i++) begin
        pages.push_back(block_page(6 * group + i, group == 0 ? 8'h57 : 8'h59, 2));
        zero.push_back(i % 2 == 0);
        patterns.push_back(random_pattern());
      end
      commit_pages(pages, zero, patterns);
    end

    for (int round = 0; round < 4; round++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 8; i++) begin
        pages.push_back(block_page(8 + i, 8'h5D, 2 + round));
        zero.push_back((round + i) % 3 != 0);
        patterns.push_back(random_pattern());
      end
      writes_done = 0;
      fork
        begin
          for (int line = 0; line < 64; line++) begin
            foreach (pages[i]) begin
              while (control.write_queue.size() >= 8) @(posedge clk);
              push_write(address_at(pages[i], line), zero[i] ? '0 : {4{patterns[i]}});
            end
          end
          while (control.write_queue.size() != 0) @(posedge clk);
          writes_done = 1;
        end
        begin
          while (!writes_done) begin
            @(posedge clk);
            while (control.read_queue.size() < 4) begin
              push_read(address_at(busy_pages[$urandom_range(7)], $urandom_range(63)));
            end
          end
        end
      join
      wait_quiet("leaf row collisions, commits");
      foreach (pages[i]) read_page_lines(pages[i], 2);
      foreach (busy_pages[i]) read_page_lines(busy_pages[i], 1);
      wait_quiet("leaf row collisions, reads");
    end
  endtask

  // Eight blocks of leaf set 3B take every way, each with a zero page at
  // index 3. The last line of a page in one of them commits and writes its
  // row, and on the next cycle a write or MemInv of index 3 in a region with
  // no summary bit reaches R. It reads no tags, so its way is the victim,
  // which in some rounds is the way of the row just written. The rounds step
  // the delay and the block, so every victim comes up.
  task automatic phase_victim_behind_commit();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] page;
    logic [30:0] other;
    for (int k = 0; k < 8; k++) begin
      pages.push_back({12'h600 + 12'(k), 8'h3B, 5'd3});
      zero.push_back(1);
      patterns.push_back('0);
    end
    commit_pages(pages, zero, patterns);
    $display("victim behind a commit: 128 rounds from cycle %0d", control.clk_cycle);
    for (int round = 0; round < 128; round++) begin
      page = {12'h600 + 12'(round % 8), 8'h3B, 5'(8 + round / 8)};
      other = address_at({12'h610 + 12'(round / 64), 8'h3B, 5'd3}, $urandom_range(63));
      for (int line = 0; line < 63; line++) push_write(address_at(page, line), '0);
      wait_quiet("victim behind a commit, 63 lines");
      cycles((round / 8) % 8);
      push_write(address_at(page, 63), '0);
      if (round < 64) begin
        push_write(other, random_line());
      end else begin
        do @(negedge clk); while (!(m2s_rwd_valid && m2s_rwd_ready && m2s_rwd_address == address_at(page, 63)));
        push_invalidate(other);
      end
      wait_quiet("victim behind a commit");
    end
  endtask

  // Two pages X1 and X2 of leaf set PAIR_SET + d, each in a region with no
  // summary bit, so each commit is its region's first and installs its block
  // in a set with free ways. 63 lines of X1 are written as zeros and 63 of
  // X2 with one pattern, then the 64th lines of X1 and X2 are taken on
  // consecutive edges, and reads of backed pages of X1's block are taken one
  // per cycle from d cycles after the second, d = 0 to 5. Some read is then
  // between its tag read and its leaf-row read while an install is decided.
  // The design's no_stray_read assertion checks the leaf-data reads there.
  // The backed pages are read from DRAM, so their latency is not measured:
  // the install of X2 takes the way that X1's install took on the edge
  // before, and writes X1's block back, so a read of X1 right after waits
  // for a fill that the model does not foresee. X1 and X2 are read once the
  // reads of the block have settled.
  localparam logic [7:0] PAIR_SET = 8'hC8;
  localparam logic [11:0] PAIR_TAG = 12'hE10;
  localparam int PAIR_READS = 4;

  longint pair_cycle = 0;
  longint pair_write_edge = -1;
  longint pair_read_edge = -1;
  logic [30:0] pair_write_line = '0;
  logic [24:0] pair_read_block_page = '0;

  always @(posedge clk) begin
    pair_cycle++;
    if (m2s_rwd_valid && m2s_rwd_ready && m2s_rwd_address == pair_write_line) pair_write_edge = pair_cycle;
    if (m2s_req_valid && m2s_req_ready && m2s_req_address[30:11] == pair_read_block_page[24:5] && pair_read_edge < 0) begin
      pair_read_edge = pair_cycle;
    end
  end

  task automatic phase_installs_beside_reads();
    for (int d = 0; d < 6; d++) begin
      logic [24:0] first;
      logic [24:0] second;
      logic [127:0] pattern;
      int first_last;
      int second_last;
      first = {PAIR_TAG + 12'(2 * d), PAIR_SET + 8'(d), 5'd3};
      second = {PAIR_TAG + 12'(2 * d + 1), PAIR_SET + 8'(d), 5'd9 + 5'(d)};
      pattern = random_pattern();
      first_last = $urandom_range(63);
      second_last = $urandom_range(63);
      for (int line = 0; line < 64; line++) begin
        wait_queue_room(8);
        if (line != first_last) push_write(address_at(first, line), '0);
        if (line != second_last) push_write(address_at(second, line), {4{pattern}});
      end
      wait_quiet("installs beside reads, 63 lines");

      // Pushed before edge E, the writes are taken on E + 1 and E + 2, and
      // reads pushed before edge E + 1 + d from E + 2 + d on.
      pair_write_line = address_at(second, second_last);
      pair_read_block_page = first;
      pair_write_edge = -1;
      pair_read_edge = -1;
      @(negedge clk);
      push_write(address_at(first, first_last), '0);
      push_write(address_at(second, second_last), {4{pattern}});
      repeat (d + 1) @(negedge clk);
      for (int i = 0; i < PAIR_READS; i++) push_read(address_at({first[24:5], 5'(20 + i)}, $urandom_range(63)));
      wait_quiet("installs beside reads");
      $display("installs beside reads, d %0d: round ended at %0t, first read of X1's block %0d cycles after X2's",
               d, $realtime, pair_read_edge - pair_write_edge);
      if (pair_read_edge - pair_write_edge != d) begin
        model.fail($sformatf("installs beside reads: first read of X1's block taken %0d cycles after the write of X2, meant %0d",
                             pair_read_edge - pair_write_edge, d));
      end
      read_page_lines(first, 2);
      read_page_lines(second, 2);
      wait_quiet("installs beside reads, elided reads");
    end
  endtask

  task automatic phase_leaf_sets();
    prepare_fill_regions();
    phase_leaf_set_commits();
    phase_leaf_row_collisions();
    phase_fill_bypass();
    phase_replay_order();
    phase_held_responses();
    phase_set_pressure();
  endtask

  task automatic test_ordinary();
    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    model.bad_line[address_at(data_pages[1], 3)] = 1;
    phase_pattern_set();
    phase_pattern_churn();
    phase_response_back_pressure();
    phase_starvation();
    phase_read_ids();
    phase_same_line_order();
    phase_free_race();
    phase_free_held();
    phase_region_clear(14);
    phase_region_clear(16'hC3A1);
    phase_leaf_sets();
    phase_victim_behind_commit();
    phase_installs_beside_reads();
    check_counters("ordinary");
  endtask

  // ELIDED READS BESIDE A FILL
  // Reads of one page are timed from their handshake to the first edge that
  // shows their tag on S2M DRS, as elided_read_cycles is.
  bit watch_on = 0;
  logic [24:0] watch_page;
  longint watch_cycle = 0;
  longint watch_accept[bit [15:0]];
  int watch_worst = -1;
  int watch_count = 0;

  always @(posedge clk) begin
    watch_cycle++;
    if (s2m_drs_valid && watch_accept.exists(s2m_drs_tag)) begin
      int latency;
      latency = int'(watch_cycle - watch_accept[s2m_drs_tag] - 1);
      if (latency > watch_worst) watch_worst = latency;
      watch_count++;
      watch_accept.delete(s2m_drs_tag);
    end
    if (watch_on && m2s_req_valid && m2s_req_ready && m2s_req_address[30:6] == watch_page) begin
      watch_accept[m2s_req_tag] = watch_cycle;
    end
  end

  // Page X of NEAR_REGION is elided and its block resident. FAR_REGION has
  // its summary bit from a commit elsewhere, so a read of its block in X's
  // leaf set misses and waits for a slow fill. Reads of X from the sixth
  // cycle after it hit and must not wait for that fill.
  localparam int NEAR_REGION = 16'h0A31;
  localparam int FAR_REGION = 16'h0B31;

  task automatic phase_hits_beside_fill();
    logic [24:0] near_page;
    logic [24:0] far_page;
    longint target;
    int latency_min;
    int latency_max;
    latency_min = control.dram_latency_min;
    latency_max = control.dram_latency_max;
    push_page(page_at(FAR_REGION, 480), 1, '0);
    wait_quiet("hits beside a fill, summary");
    for (int round = 0; round < 3; round++) begin
      near_page = page_at(NEAR_REGION, 32 * (3 + round) + 7);
      far_page = page_at(FAR_REGION, 32 * (3 + round) + 9);
      push_page(near_page, 1, '0);
      wait_quiet("hits beside a fill, commit");

      control.dram_latency_min = 100 + 100 * round;
      control.dram_latency_max = 100 + 100 * round;
      watch_page = near_page;
      watch_worst = -1;
      watch_count = 0;
      watch_on = 1;
      target = control.accepted_reads + 1;
      push_read(address_at(far_page, $urandom_range(63)));
      while (control.accepted_reads < target) @(posedge clk);
      cycles(5);
      for (int i = 0; i < 20; i++) push_read(address_at(near_page, $urandom_range(63)));
      wait_quiet("hits beside a fill");
      watch_on = 0;
      $display("hits beside a fill, round %0d: %0d reads, worst %0d cycles with a fill of %0d cycles",
               round, watch_count, watch_worst, control.dram_latency_min);
      if (watch_count != 20 || watch_worst > ELIDED_READ_LIMIT) begin
        model.fail($sformatf("hits beside a fill: worst of %0d elided reads took %0d cycles, limit %0d", watch_count, watch_worst,
                             ELIDED_READ_LIMIT));
      end
    end
    control.dram_latency_min = latency_min;
    control.dram_latency_max = latency_max;
  endtask

  // READS BEHIND THE INSTALL OF THEIR BLOCK
  // Leaf-line writes accepted on dram_req, counted by line. A fill writes its
  // victim back before it reads, so the line whose count moved tells which
  // block the fill evicted.
  int leaf_line_writes[bit [30:0]];

  always @(posedge clk) begin
    if (rst_n && dram_req_valid && dram_req_ready && dram_req_write && model.is_leaf(dram_req_address)) begin
      if (!leaf_line_writes.exists(dram_req_address)) leaf_line_writes[dram_req_address] = 0;
      leaf_line_writes[dram_req_address]++;
    end
  end

  // Nine blocks of leaf set INSTALL_SET, each in a region of its own, so that
  // each region's first commit installs its block. Block b holds the pattern
  // page of index 16 + b, and the nine pages fall in nine pattern sets.
  localparam logic [7:0] INSTALL_SET = 8'hE7;
  localparam logic [11:0] INSTALL_TAG = 12'hD00;
  localparam int INSTALL_BLOCKS = 9;
  localparam int INSTALL_ROUNDS = 32;

  function automatic logic [24:0] install_page(int block, int index);
    return {INSTALL_TAG + 12'(block), INSTALL_SET, 5'(index)};
  endfunction

  function automatic int install_line_writes(int block);
    logic [24:0] page;
    logic [30:0] line;
    page = install_page(block, 0);
    line = {model.base, page[24:8]};
    return leaf_line_writes.exists(line) ? leaf_line_writes[line] : 0;
  endfunction

  // The one block, other than skip, whose leaf line took one write since the
  // counts in writes_before; -1 if none did and -2 if more than one did.
  function automatic int install_evicted(int writes_before[INSTALL_BLOCKS], int skip);
    int found;
    found = -1;
    for (int b = 0; b < INSTALL_BLOCKS; b++) begin
      if (b != skip && install_line_writes(b) != writes_before[b]) begin
        if (found >= 0 || install_line_writes(b) != writes_before[b] + 1) return -2;
        found = b;
      end
    end
    return found;
  endfunction

  // Handshake edges of one round, counted from the read that starts the fill.
  bit install_watch = 0;
  logic [24:0] install_watch_page;
  longint install_cycle = 0;
  longint install_start = 0;
  longint install_fill_data = -1;
  longint install_first_read = -1;
  longint install_last_read = -1;

  bit install_leaf_id[64];

  always @(posedge clk) begin
    install_cycle++;
    if (install_watch) begin
      if (dram_rd_valid && dram_rd_ready && install_leaf_id[dram_rd_id] && install_fill_data < 0) begin
        install_fill_data = install_cycle;
      end
      if (dram_rd_valid && dram_rd_ready) install_leaf_id[dram_rd_id] = 0;
      if (dram_req_valid && dram_req_ready && !dram_req_write) install_leaf_id[dram_req_id] = model.is_leaf(dram_req_address);
      if (m2s_req_valid && m2s_req_ready && m2s_req_address[30:6] == install_watch_page) begin
        if (install_first_read < 0) install_first_read = install_cycle;
        install_last_read = install_cycle;
      end
    end
  end

  // A read of a backed page of the block misses and fills it, and reads of
  // its pattern page follow on every second edge from the second (parity 0)
  // or third (parity 1) edge after the fill data. The replay that installs
  // the block enters S only on an edge after one with no handshake, and a
  // read taken on that edge is the only one that can reach R behind the
  // install without a hit at D. That edge is not seen at the ports, so each
  // round fills twice, once with each parity. Every read of the pattern page
  // must return its pattern, poison 0, which the model checks.
  localparam int INSTALL_READS = 8;

  task automatic fill_and_read_pattern(int block, int parity, int round, logic [24:0] pattern_page);
    logic [30:0] backed;
    int waited;
    backed = address_at(install_page(block, $urandom_range(15)), $urandom_range(63));
    install_watch_page = pattern_page;
    install_fill_data = -1;
    install_first_read = -1;
    install_last_read = -1;
    install_watch = 1;
    push_read(backed);
    do @(negedge clk); while (!(m2s_req_valid && m2s_req_ready && m2s_req_address == backed));
    install_start = install_cycle;

    waited = 0;
    while (install_fill_data < 0 && waited < QUIET_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (install_fill_data < 0) model.fail($sformatf("read behind install: no fill of block %0d of set %h", block, INSTALL_SET));
    if (parity == 1) @(negedge clk);
    for (int i = 0; i < INSTALL_READS; i++) begin
      push_read(address_at(pattern_page, $urandom_range(63)));
      repeat (2) @(negedge clk);
    end
    wait_quiet("read behind install");
    install_watch = 0;
    $display("read behind install, round %0d, parity %0d: block %0d, DRAM latency %0d, fill data at +%0d, reads of its pattern page at +%0d to +%0d",
             round, parity, block, control.dram_latency_min, install_fill_data - install_start,
             install_first_read - install_start, install_last_read - install_start);
  endtask

  // The ninth install evicts one block, whose pattern page keeps its state
  // and its pattern way. Each fill then takes the block that the last one
  // evicted. Round k has DRAM reads of 20 + 2k cycles and all partners ready.
  task automatic phase_read_behind_install();
    logic [24:0] pages[$];
    int writes_before[INSTALL_BLOCKS];
    int block;
    int latency_min;
    int latency_max;
    latency_min = control.dram_latency_min;
    latency_max = control.dram_latency_max;
    control.dram_latency_min = 40;
    control.dram_latency_max = 40;

    // installs, one commit at a time, since an install on the edge after
    // another in the set takes the same way: the ninth evicts one of the
    // first eight
    block = -1;
    for (int b = 0; b < INSTALL_BLOCKS; b++) begin
      logic [24:0] one[$];
      bit one_zero[$];
      logic [127:0] one_pattern[$];
      one.push_back(install_page(b, 16 + b));
      one_zero.push_back(0);
      one_pattern.push_back(random_pattern());
      pages.push_back(one[0]);
      foreach (writes_before[i]) writes_before[i] = install_line_writes(i);
      commit_pages(one, one_zero, one_pattern);
      block = install_evicted(writes_before, b);
      if (b < INSTALL_BLOCKS - 1 && block != -1) begin
        model.fail($sformatf("read behind install: commit %0d of set %h wrote a block back with free ways left", b, INSTALL_SET));
      end
    end

    for (int k = 0; k < INSTALL_ROUNDS && block >= 0; k++) begin
      control.dram_latency_min = 20 + 2 * k;
      control.dram_latency_max = 20 + 2 * k;
      for (int parity = 0; parity < 2 && block >= 0; parity++) begin
        foreach (writes_before[b]) writes_before[b] = install_line_writes(b);
        fill_and_read_pattern(block, parity, k, pages[block]);
        block = install_evicted(writes_before, -1);
      end
    end
    if (block < 0) model.fail($sformatf("read behind install: %s block evicted by a fill of set %h", block == -1 ? "no" : "more than one", INSTALL_SET));
    control.dram_latency_min = latency_min;
    control.dram_latency_max = latency_max;
  endtask

  // READS BEHIND THE FIRST COMMIT OF A REGION
  // Reads of page X from the first, second or third edge after the write that
  // completes it, where that commit is the first in X's region and installs
  // X's block. The reference model leaves these reads out of its latency
  // figure while the completing write is open, so they are timed here.
  localparam int FIRST_COMMIT_ROUNDS = 16;
  localparam int FIRST_COMMIT_READS = 6;
  localparam int FIRST_COMMIT_FILL_LEAD = 12;

  bit first_watch = 0;
  logic [24:0] first_page;
  logic [30:0] first_completing;
  logic [30:0] first_fill_address;
  logic [511:0] first_data;
  longint first_cycle = 0;
  longint first_commit_edge = -1;
  longint first_read_edge = -1;
  longint first_last_answer = -1;
  longint first_fill_edge = -1;
  longint first_fill_answer = -1;
  logic [15:0] first_fill_tag;
  bit first_fill_watch = 0;
  bit first_leaf_id[64];
  longint first_fill_request = -1;
  longint first_fill_data = -1;
  longint first_accept[bit [15:0]];
  realtime first_accept_time[bit [15:0]];
  logic [30:0] first_address[bit [15:0]];
  int first_answered = 0;
  int first_worst = -1;
  int first_early = 0;

  always @(posedge clk) begin
    first_cycle++;
    if (first_watch) begin
      if (s2m_drs_valid && first_accept.exists(s2m_drs_tag)) begin
        int latency;
        logic [30:0] address;
        address = first_address[s2m_drs_tag];
        latency = int'(first_cycle - first_accept[s2m_drs_tag] - 1);
        if (latency > first_worst) first_worst = latency;
        if (latency > ELIDED_READ_LIMIT) begin
          model.fail($sformatf("read behind first commit: page %h line %0d accepted on edge e+%0d at %t took %0d cycles, limit %0d",
                               first_page, address[5:0], first_accept[s2m_drs_tag] - first_commit_edge,
                               first_accept_time[s2m_drs_tag], latency, ELIDED_READ_LIMIT));
        end
        if (s2m_drs_data !== first_data || s2m_drs_poison !== 1'b0) begin
          model.fail($sformatf("read behind first commit: page %h line %0d accepted on edge e+%0d answered with poison %b and data %h, expected %h",
                               first_page, address[5:0], first_accept[s2m_drs_tag] - first_commit_edge, s2m_drs_poison,
                               s2m_drs_data, first_data));
        end
        first_answered++;
        first_last_answer = first_cycle;
        first_accept.delete(s2m_drs_tag);
        first_accept_time.delete(s2m_drs_tag);
        first_address.delete(s2m_drs_tag);
      end
      if (s2m_drs_valid && first_fill_edge >= 0 && first_fill_answer < 0 && s2m_drs_tag == first_fill_tag) first_fill_answer = first_cycle;
      if (m2s_rwd_valid && m2s_rwd_ready && m2s_rwd_address == first_completing) first_commit_edge = first_cycle;
      if (m2s_req_valid && m2s_req_ready && m2s_req_address[30:6] == first_page) begin
        if (first_commit_edge < 0) begin
          first_early++;
        end else begin
          first_accept[m2s_req_tag] = first_cycle;
          first_accept_time[m2s_req_tag] = $realtime;
          first_address[m2s_req_tag] = m2s_req_address;
          if (first_read_edge < 0) first_read_edge = first_cycle;
        end
      end
      if (first_fill_watch && first_fill_edge >= 0) begin
        if (dram_rd_valid && dram_rd_ready && first_leaf_id[dram_rd_id] && first_fill_data < 0) first_fill_data = first_cycle;
        if (dram_rd_valid && dram_rd_ready) first_leaf_id[dram_rd_id] = 0;
        if (dram_req_valid && dram_req_ready && !dram_req_write && model.is_leaf(dram_req_address)) begin
          first_leaf_id[dram_req_id] = 1;
          if (first_fill_request < 0) first_fill_request = first_cycle;
        end
      end
      if (first_fill_watch && m2s_req_valid && m2s_req_ready && m2s_req_address == first_fill_address) begin
        first_fill_edge = first_cycle;
        first_fill_tag = m2s_req_tag;
      end
    end
  end

  function automatic bit first_set_free(logic [7:0] set, logic [7:0] used[$]);
    return model.set_blocks[set] == 0 && !(set inside {used});
  endfunction

  function automatic logic [11:0] first_free_tag(logic [3:0] high, logic [11:0] other);
    logic [11:0] tag;
    do tag = 12'($urandom()); while (tag == other || model.summary.exists({tag, high}));
    return tag;
  endfunction

  // One page per round, in a region with no commit yet and a leaf set with
  // no block. Rounds 0 to 5 read X alone. Rounds 6 to 9 offer a read of a
  // data page beside the completing write, and rounds 10 to 15 first commit
  // a page in the region of block Y of X's set and read Y twelve edges ahead
  // of the completing write, so that Y's fill is outstanding throughout.
  //
  // A read beside the completing write makes the entry arbiter choose. When
  // the read wins, the write waits a cycle and a read of X taken on the next
  // edge waits behind it, one stage behind the commit and one cycle late,
  // which is the only way to reach that case from the ports. The arbiter
  // alternates between fresh requests, and the write's wait sets it back to
  // the read, so every such round after the first takes the read first. The
  // write's win shows as the read of X taken on e+2 instead.
  task automatic phase_read_behind_first_commit();
    logic [7:0] used[$];
    int latency_min;
    int latency_max;
    int waited_rounds;
    latency_min = control.dram_latency_min;
    latency_max = control.dram_latency_max;
    waited_rounds = 0;

    for (int round = 0; round < FIRST_COMMIT_ROUNDS; round++) begin
      bit beside;
      bit with_fill;
      int offset;
      bit zero;
      logic [127:0] pattern;
      logic [7:0] set;
      logic [7:0] side_set;
      logic [11:0] tag;
      logic [11:0] fill_tag;
      int stride;
      int start;
      logic [511:0] data;
      string kind;
      string detail;

      beside = round inside {[6:9]};
      with_fill = round >= 10;
      offset = beside ? 1 : 1 + (round / 2) % 3;
      zero = round % 2 == 0;
      pattern = random_pattern();
      data = zero ? '0 : {4{pattern}};

      // page X, and Y's set neighbour in the same region
      do set = 8'($urandom()); while (!first_set_free(set, used));
      used.push_back(set);
      do side_set = {set[7:4], 4'($urandom())}; while (side_set == set || !first_set_free(side_set, used));
      used.push_back(side_set);
      tag = first_free_tag(set[7:4], 12'hFFF);
      fill_tag = first_free_tag(set[7:4], tag);
      do first_page = {tag, set, 5'($urandom())};
      while (!zero && model.way_valid[first_page[7:0]][0] && model.way_valid[first_page[7:0]][1]);
      first_fill_address = address_at({fill_tag, set, 5'($urandom())}, $urandom_range(63));
      if (model.pages.exists(first_page) || with_fill && model.pages.exists(first_fill_address[30:6])) begin
        model.fail($sformatf("read behind first commit: page %h or %h already in use", first_page, first_fill_address[30:6]));
      end

      // summary bit for Y's region, from a page of another block
      if (with_fill) begin
        push_page({fill_tag, side_set, 5'($urandom())}, 1, '0);
        wait_quiet("read behind first commit, summary");
      end

      // 63 lines of X
      stride = 2 * $urandom_range(31) + 1;
      start = $urandom_range(63);
      for (int i = 0; i < 63; i++) push_write(address_at(first_page, (start + i * stride) % 64), data);
      first_completing = address_at(first_page, (start + 63 * stride) % 64);
      wait_quiet("read behind first commit, lines");

      first_data = data;
      first_commit_edge = -1;
      first_read_edge = -1;
      first_last_answer = -1;
      first_fill_edge = -1;
      first_fill_answer = -1;
      first_fill_request = -1;
      first_fill_data = -1;
      foreach (first_leaf_id[i]) first_leaf_id[i] = 0;
      first_answered = 0;
      first_worst = -1;
      first_early = 0;
      first_fill_watch = with_fill;
      first_watch = 1;

      // Y misses and waits for a fill of 150 to 300 cycles
      if (with_fill) begin
        control.dram_latency_min = 150;
        control.dram_latency_max = 300;
        @(negedge clk);
        push_read(first_fill_address);
        do @(negedge clk); while (first_fill_edge < 0);
        repeat (FIRST_COMMIT_FILL_LEAD - 3) @(negedge clk);
      end

      // The driver offers a request from the edge after it is queued, and
      // every partner is ready, so a read queued offset negedges after the
      // completing write is taken offset edges after it.
      @(negedge clk);
      if (beside) push_read(data_address());
      push_write(first_completing, data);
      repeat (offset) @(negedge clk);
      for (int i = 0; i < FIRST_COMMIT_READS; i++) push_read(address_at(first_page, $urandom_range(63)));
      wait_quiet("read behind first commit");
      first_watch = 0;
      first_fill_watch = 0;

      kind = zero ? "zero" : "pattern";
      detail = "";
      if (beside) detail = ", a data read beside the completing write";
      if (with_fill) begin
        detail = $sformatf(", read of %h at e-%0d, fill data at e+%0d, read answered at e+%0d", first_fill_address,
                           first_commit_edge - first_fill_edge, first_fill_data - first_commit_edge,
                           first_fill_answer - first_commit_edge);
      end
      $display("read behind first commit, round %0d: %s page %h, %0d reads from edge e+%0d, worst %0d cycles%s",
               round, kind, first_page, first_answered, first_read_edge - first_commit_edge, first_worst, detail);
      if (beside && first_read_edge - first_commit_edge == 1) waited_rounds++;
      if (beside && first_read_edge - first_commit_edge == 2) offset = 2;
      if (first_commit_edge < 0 || first_read_edge - first_commit_edge != offset || first_early != 0) begin
        model.fail($sformatf("read behind first commit, round %0d: first read on edge e+%0d, expected e+%0d, %0d reads at or before e",
                             round, first_read_edge - first_commit_edge, offset, first_early));
      end
      if (first_answered != FIRST_COMMIT_READS) begin
        model.fail($sformatf("read behind first commit, round %0d: %0d of %0d reads of page %h answered", round, first_answered,
                             FIRST_COMMIT_READS, first_page));
      end
      if (!model.page_elided(first_page)) model.fail($sformatf("read behind first commit: page %h not elided", first_page));
      if (with_fill && (first_fill_request < 0 || first_fill_request > first_commit_edge || first_fill_data <= first_last_answer)) begin
        model.fail($sformatf("read behind first commit, round %0d: the fill for %h was not outstanding from e to the last answer for page %h",
                             round, first_fill_address, first_page));
      end
      control.dram_latency_min = latency_min;
      control.dram_latency_max = latency_max;
    end
    if (waited_rounds == 0) model.fail("read behind first commit: no read of X waited behind its completing write");
  endtask

  // ELIDED READ LATENCY UNDER LOAD
  task automatic test_latency();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    mix_t mix;

    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    for (int i = 0; i < 8; i++) begin
      pages.push_back(fresh_page());
      zero.push_back(i % 2 == 1);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    control.dram_latency_min = 20;
    control.dram_latency_max = 60;
    open_streams(4);
    mix = default_mix();
    mix.elided_read = 45;
    mix.data_read = 12;
    mix.materialize = 4;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (control.read_queue.size() < 2) push_random(mix, 1);
      if (control.write_queue.size() < 2) push_stream_write();
    end
    wait_quiet("latency");
    check_counters("latency");
    phase_hits_beside_fill();
    check_counters("hits beside a fill");
    phase_read_behind_install();
    check_counters("read behind install");
    phase_read_behind_first_commit();
    check_counters("read behind first commit");
  endtask

  // PAGE ALLOCATOR
  task automatic test_allocator();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] lost_page;
    logic [24:0] held_page;
    logic [24:0] bad_block_page;
    logic [24:0] zero_page;
    longint frees_before;
    longint accepted_before;
    longint target;
    mix_t mix;

    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    for (int i = 0; i < 8; i++) begin
      pages.push_back(fresh_page());
      zero.push_back(i < 4);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);

    // slow grant: the materialization waits aside while other traffic goes on
    control.grant_delay = 300;
    push_partial(address_at(pages[0], 3), random_line(), random_partial_enables());
    push_read(address_at(pages[0], 3));
    push_read(address_at(pages[0], 9));
    mix = quiet_mix();
    mix.materialize = 0;
    random_traffic(400, mix, 0);
    wait_quiet("slow grant");
    control.grant_delay = 4;

    // no alloc credit: frees still leave while an alloc waits
    control.withhold_alloc_credits = 1;
    push_partial(address_at(pages[1], 0), random_line(), random_partial_enables());
    push_partial(address_at(pages[5], 0), random_line(), random_partial_enables());
    push_partial(address_at(pages[2], 0), random_line(), random_partial_enables());
    push_read(address_at(pages[2], 0));
    cycles(100);
    frees_before = control.frees_received;
    push_page(fresh_page(), 1, '0);
    cycles(300);
    if (control.frees_received == frees_before) model.fail("a free did not leave while an alloc waited for its credit");
    control.withhold_alloc_credits = 0;
    wait_quiet("alloc credit");

    // refusal, then a second write once the allocator has pages again
    lost_page = pages[4];
    control.refuse_next = 1;
    push_partial(address_at(lost_page, 7), random_line(), random_partial_enables());
    push_read(address_at(lost_page, 7));
    push_read(address_at(lost_page, 1));
    wait_quiet("refusal");
    push_partial(address_at(lost_page, 2), random_line(), random_partial_enables());
    push_write(address_at(lost_page, 3), random_line());
    push_read(address_at(lost_page, 2));
    push_read(address_at(lost_page, 3));
    wait_quiet("lost page");

    // the allocator holds the alloc until the block frees a page, and returns
    // no alloc credit meanwhile
    control.hold_alloc_until_free = 1;
    control.withhold_alloc_credits = 1;
    held_page = pages[6];
    push_partial(address_at(held_page, 0), random_line(), random_partial_enables());
    cycles(50);
    push_page(fresh_page(), 1, '0);
    push_read(address_at(held_page, 0));
    push_read(address_at(held_page, 40));
    wait_quiet("alloc held for a free");
    control.hold_alloc_until_free = 0;
    control.withhold_alloc_credits = 0;
    check_counters("allocator");

    // With the alloc held and no free queued, requests to its page fill the
    // wait queue and admission stops until the allocator answers.
    control.hold_alloc_until_free = 1;
    held_page = pages[3];
    accepted_before = control.accepted_writes + 1;
    push_partial(address_at(held_page, 5), random_line(), random_partial_enables());
    while (control.accepted_writes < accepted_before) @(posedge clk);
    accepted_before = control.accepted_requests;
    for (int i = 0; i < 24; i++) push_read(address_at(held_page, i));
    cycles(400);
    if (control.accepted_requests - accepted_before >= 24) model.fail("all requests to a page with a held alloc were accepted");
    control.hold_alloc_until_free = 0;
    wait_quiet("alloc held with no free queued");

    // The replayed write waits until all 64 lines of the page are accepted,
    // with dram_req and dram_wr slow.
    zero_page = fresh_page();
    push_page(zero_page, 1, '0);
    wait_quiet("zero page for slow DRAM");
    control.dram_req_ready_percent = 50;
    control.dram_wr_ready_percent = 60;
    push_partial(address_at(pages[7], 21), random_line(), random_partial_enables());
    push_read(address_at(pages[7], 21));
    push_read(address_at(pages[7], 22));
    push_partial(address_at(zero_page, 63), random_line(), random_partial_enables());
    push_read(address_at(zero_page, 63));
    wait_quiet("materialization with slow DRAM");
    control.dram_req_ready_percent = 100;
    control.dram_wr_ready_percent = 100;
    check_counters("held allocs");

    // no free credit: frees wait, the free queue fills and the host ports stop
    control.withhold_free_credits = 1;
    frees_before = control.frees_received;
    for (int i = 0; i < 12; i++) push_page(fresh_page(), 1, '0);
    cycles(1500);
    if (control.frees_received - frees_before > 4) model.fail("frees sent without free credits");
    control.withhold_free_credits = 0;
    wait_quiet("free credit");
    check_counters("free credit");

    // reads right behind materializing writes, through every wait queue place
    for (int group = 0; group < 2; group++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 6; i++) begin
        pages.push_back(fresh_page());
        zero.push_back(i % 2 == 0);
        patterns.push_back(random_pattern());
      end
      commit_pages(pages, zero, patterns);
      foreach (pages[i]) begin
        push_partial(address_at(pages[i], 9 + i), random_line(), random_partial_enables());
        push_read(address_at(pages[i], 9 + i));
        if (i % 3 == 2) wait_quiet("read behind a materialization");
      end
      wait_quiet("reads behind materializations");
    end

    // A full free queue closes admission, also for the 64th lines of four
    // pages that are open in the tracker.
    control.withhold_free_credits = 1;
    while (model.free_credits > 0) begin
      push_page(fresh_page(), 1, '0);
      wait_quiet("spending free credits");
    end
    pages.delete();
    for (int i = 0; i < 4; i++) pages.push_back(fresh_page());
    for (int line = 0; line < 63; line++) begin
      foreach (pages[i]) push_write(address_at(pages[i], line), '0);
    end
    wait_quiet("four open pages");
    frees_before = control.frees_received;
    for (int i = 0; i < 40; i++) begin
      int stalled;
      push_page(fresh_page(), 1, '0);
      stalled = 0;
      while (control.write_queue.size() != 0 && stalled < 200) begin
        accepted_before = control.accepted_writes;
        @(posedge clk);
        stalled = control.accepted_writes == accepted_before ? stalled + 1 : 0;
      end
      if (stalled >= 200) break;
    end
    control.write_queue.delete();
    accepted_before = control.accepted_writes;
    foreach (pages[i]) push_write(address_at(pages[i], 63), '0);
    cycles(300);
    if (control.frees_received != frees_before) model.fail("frees sent without free credits");
    if (control.accepted_writes != accepted_before) model.fail("writes accepted with the free queue full");
    control.withhold_free_credits = 0;
    wait_quiet("free queue full");
    check_counters("free queue full");

    // Eight frees wait for credits, then the 64th lines of eight open pages
    // arrive back to back, so several commits are in flight while the queue
    // fills. Once it is full no write may be accepted.
    control.withhold_free_credits = 1;
    while (model.free_credits > 0) begin
      push_page(fresh_page(), 1, '0);
      wait_quiet("spending free credits");
    end
    for (int i = 0; i < 8; i++) begin
      target = control.accepted_writes + 64;
      push_page(fresh_page(), i % 2 == 0, random_pattern());
      while (control.accepted_writes < target) @(posedge clk);
    end
    pages.delete();
    for (int i = 0; i < 8; i++) pages.push_back(fresh_page());
    target = control.accepted_writes + 63 * 8;
    for (int line = 0; line < 63; line++) begin
      foreach (pages[i]) push_write(address_at(pages[i], line), '0);
    end
    while (control.accepted_writes < target) @(posedge clk);
    cycles(40);
    target = control.accepted_writes + 8;
    foreach (pages[i]) push_write(address_at(pages[i], 63), '0);
    while (control.accepted_writes < target) @(posedge clk);
    cycles(40);
    frees_before = control.frees_received;
    accepted_before = control.accepted_writes;
    for (int i = 0; i < 4; i++) push_write(data_address(), random_line());
    cycles(300);
    if (control.frees_received != frees_before) model.fail("frees sent without free credits");
    if (control.accepted_writes != accepted_before) model.fail("writes accepted after a burst of commits filled the free queue");
    control.withhold_free_credits = 0;
    wait_quiet("free queue filled by a burst");
    check_counters("free queue filled by a burst");

    // a fill that returns an error makes its block lost
    bad_block_page = page_at(STREAM_REGION, 256 + 64);
    model.bad_line[{model.base, bad_block_page[24:8]}] = 1;
    push_read(address_at(bad_block_page, 0));
    push_read(address_at(bad_block_page + 25'd4, 3));
    push_write(address_at(bad_block_page + 25'd4, 1), random_line());
    push_read(address_at(bad_block_page + 25'd4, 1));
    wait_quiet("fill error");
    check_counters("fill error");
  endtask

  // CORE RESET ALONE
  task automatic reset_after(int kind, int delay);
    logic [30:0] address;
    logic [24:0] page;
    longint target;
    address = data_address();
    case (kind)
      0: begin
        target = control.accepted_writes + 1;
        push_write(address, random_line());
        while (control.accepted_writes < target) @(posedge clk);
      end
      1: begin
        target = control.accepted_reads + 1;
        push_read(address);
        while (control.accepted_reads < target) @(posedge clk);
      end
      default: begin
        page = fresh_page();
        push_page(page, 0, random_pattern());
        wait_quiet("before alloc");
        address = address_at(page, 11);
        target = control.allocs_received + 1;
        push_partial(address, random_line(), random_partial_enables());
        while (control.allocs_received < target) @(posedge clk);
      end
    endcase
    cycles(delay);
    #(0.1);
    streams.delete();
    pulse_reset(1, 0, reset_min_ns);
    push_read(address);
    wait_core_ready();
    push_read(address_at(address[30:6], 0));
    push_write(address, random_line());
    push_read(address);
    wait_quiet("after core reset");
  endtask

  // After rst_n the host ports wait for the first credit of each kind. One
  // kind arrives 400 cycles after the other, and a free was sent before.
  task automatic phase_late_credits();
    logic [24:0] page;
    for (int late = 0; late < 2; late++) begin
      page = fresh_page();
      push_page(page, late == 0, random_pattern());
      wait_quiet("late credits, commit");
      control.alloc_credit_lag = late == 0 ? 400 : 0;
      control.free_credit_lag = late == 1 ? 400 : 0;
      @(posedge clk);
      #(0.1);
      pulse_reset(1, 0, reset_min_ns);
      push_read(address_at(page, 7));
      push_write(address_at(page, 8), random_line());
      wait_core_ready();
      wait_quiet("late credits");
    end
    control.alloc_credit_lag = 0;
    control.free_credit_lag = 0;
  endtask

  // A write gets its NDR while its command (or its beat) waits for DRAM, and
  // is lost with rst_n. Its line then reads as DRAM holds it.
  task automatic phase_answered_write_lost();
    logic [30:0] address;
    longint target;
    int waited;
    for (int hold = 0; hold < 2; hold++) begin
      address = data_address();
      if (hold == 0) control.dram_req_hold_low = 1;
      else control.dram_wr_hold_low = 1;
      target = control.accepted_writes + 1;
      push_write(address, random_line());
      waited = 0;
      while (control.accepted_writes < target || model.outstanding.size() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > 200) begin
          model.fail("no NDR for a write while DRAM holds its command or beat");
          finish_run();
        end
      end
      cycles(4);
      #(0.1);
      pulse_reset(1, 0, reset_min_ns);
      control.dram_req_hold_low = 0;
      control.dram_wr_hold_low = 0;
      push_read(address);
      wait_core_ready();
      wait_quiet("answered write lost");
    end
  endtask

  // rst_n falls at 24 points of one status snapshot handshake. From five hclk
  // edges after it falls until 180 ns after it rises the core is in reset or
  // initializing, so every STATUS read in that window must give 0x4.
  task automatic phase_status_across_core_reset();
    for (int step = 0; step < 24; step++) begin
      realtime fall;
      realtime rise;
      bit polling;
      @(posedge hclk);
      #(1.3 * step);
      fall = $realtime;
      rise = 0;
      polling = 1;
      fork
        begin
          logic [31:0] status;
          realtime started;
          while (polling) begin
            started = $realtime;
            u_ahb.read_register(REG_STATUS, status);
            if (started >= fall + 5.0 * hclk_ps / 1000.0 && status !== STATUS_CORE_IN_RESET) begin
              model.fail($sformatf("STATUS reads %h %.1f ns after rst_n fell, %.1f ns after it rose", status,
                                   started - fall, rise == 0 ? 0.0 : started - rise));
            end
          end
        end
        begin
          pulse_reset(1, 0, reset_min_ns);
          rise = $realtime;
          #(180.0);
          polling = 0;
        end
      join
      wait_core_ready();
    end
  endtask

  // After rst_n the leaf row buffer fills in order, so the ninth row written
  // is the first block of set E0 and the thirteenth row takes the place of
  // the first. Reads of the first page then go to its macro and keep way 0
  // busy while a commit in the E0 block is followed, one cycle later, by the
  // install of a second block of set E0.
  task automatic phase_leaf_row_after_reset(logic [11:0] tag);
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] busy_page;
    bit writes_done;

    @(posedge clk);
    #(0.1);
    pulse_reset(1, 0, reset_min_ns);
    wait_core_ready();

    for (int batch = 0; batch < 3; batch++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      case (batch)
        0: for (int k = 1; k <= 8; k++) pages.push_back(page_at({tag, 4'(k)}, 0));
        1: begin
          pages.push_back(page_at({tag, 4'hE}, 0));
          for (int k = 9; k <= 11; k++) pages.push_back(page_at({tag, 4'(k)}, 0));
        end
        default: pages.push_back(page_at({tag, 4'hC}, 0));
      endcase
      foreach (pages[i]) begin
        zero.push_back(1);
        patterns.push_back('0);
      end
      commit_pages(pages, zero, patterns);
    end
    busy_page = page_at({tag, 4'h1}, 0);

    pages.delete();
    pages.push_back(page_at({tag, 4'hE}, 1));
    pages.push_back(page_at({tag + 12'd1, 4'hE}, 0));
    writes_done = 0;
    fork
      begin
        for (int line = 0; line < 64; line++) begin
          foreach (pages[i]) push_write(address_at(pages[i], line), '0);
          while (control.write_queue.size() >= 4) @(posedge clk);
        end
        while (control.write_queue.size() != 0) @(posedge clk);
        writes_done = 1;
      end
      begin
        while (!writes_done) begin
          @(posedge clk);
          while (control.read_queue.size() < 4) push_read(address_at(busy_page, $urandom_range(63)));
        end
      end
    join
    wait_quiet("leaf rows after reset, commits");
    foreach (pages[i]) read_page_lines(pages[i], 3);
    read_page_lines(page_at({tag, 4'hE}, 0), 2);
    wait_quiet("leaf rows after reset, reads");
  endtask

  task automatic test_core_reset();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];

    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    for (int i = 0; i < 8; i++) begin
      pages.push_back(fresh_page());
      zero.push_back(i % 2 == 0);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    foreach (pages[i]) read_page_lines(pages[i], 4);
    wait_quiet("elided reads before core reset");
    check_counters("before core reset");

    // a long core reset with the allocator slow to return credits
    control.credit_delay = 600;
    @(posedge clk);
    #(0.1);
    assert_resets(1, 0);
    repeat (6) @(posedge hclk);
    u_ahb.expect_register(REG_STATUS, STATUS_CORE_IN_RESET, '1);
    u_ahb.expect_register(REG_CTRL, ctrl_written, '1);
    u_ahb.expect_register(REG_LEAF_BASE, 32'(base_written), '1);
    check_counters("during core reset");
    rst_n = 1;
    push_read(address_at(pages[0], 5));
    push_write(address_at(pages[1], 6), random_line());
    u_ahb.expect_register(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET | STATUS_CORE_READY);
    wait_core_ready();
    check_counters("after core reset");
    foreach (pages[i]) read_page_lines(pages[i], 3);
    push_write(address_at(pages[2], 9), random_line());
    push_read(address_at(pages[2], 9));
    wait_quiet("restored pages");
    control.credit_delay = 24;
    phase_region_clear(STREAM_REGION);
    phase_late_credits();
    phase_answered_write_lost();
    phase_status_across_core_reset();
    for (int i = 0; i < 4; i++) phase_leaf_row_after_reset(12'h070 + 12'(2 * i));

    // new commits after the reset clear their region again
    pages.delete();
    zero.delete();
    patterns.delete();
    for (int i = 0; i < 4; i++) begin
      pages.push_back(fresh_page());
      zero.push_back(i % 2 == 1);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    check_counters("commits after core reset");

    // rst_n in each cycle of a write, a read and an alloc
    control.dram_req_ready_percent = 70;
    control.dram_wr_ready_percent = 70;
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 8; delay++) reset_after(kind, delay);
    end
    check_counters("core reset sweep");
  endtask

  // BASE_LATCHED TIMING
  // hclk edges are numbered, and each AHB transfer keeps the number of the
  // edge that samples its address phase.
  longint hclk_edge = 0;
  longint address_edge = 0;

  always @(posedge hclk) begin
    hclk_edge = hclk_edge + 1;
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) address_edge = hclk_edge;
  end

  // Clearing BASE_VALID leaves the base latched. After a core reset, with
  // the core ready and BASE_VALID low, CTRL is written with BASE_VALID and
  // STATUS read until BASE_LATCHED is 1. Each round starts from a core
  // reset at another clk phase and writes at another offset within the
  // configuration and status copies, and the first read comes 3, 4 or 5
  // edges after the write. The first 18 rounds reset the core alone, the
  // others both domains with hresetn released last, which sets the other
  // phase between the two copies.
  localparam int LATCH_FIRST_EDGE = 9;
  localparam int LATCH_LAST_EDGE = 16;

  task automatic phase_base_latch_timing();
    logic [31:0] status;
    logic [13:0] base;
    longint write_edge;
    longint offset;
    longint earliest;
    longint latest;
    earliest = 1000;
    latest = 0;
    for (int round = 0; round < 36; round++) begin
      configure(base_written, CTRL_ELIDE_EN);
      expect_status(STATUS_CORE_READY | STATUS_BASE_LATCHED);
      #(0.1 + 0.29 * real'(round % 13));
      if (round < 18) begin
        pulse_reset(1, 0, reset_min_ns);
      end else begin
        base = base_written;
        assert_resets(1, 1);
        #(reset_min_ns);
        rst_n = 1;
        #(reset_min_ns);
        hresetn = 1;
        configure(base, CTRL_ELIDE_EN);
      end
      wait_core_ready();
      u_ahb.expect_register(REG_STATUS, STATUS_CORE_READY, '1);
      repeat (round % 6) @(posedge hclk);
      u_ahb.write_register(REG_CTRL, CTRL_ELIDE_EN | CTRL_BASE_VALID);
      ctrl_written = CTRL_ELIDE_EN | CTRL_BASE_VALID;
      write_edge = address_edge;
      repeat ((round / 6) % 3) @(posedge hclk);
      do begin
        u_ahb.read_register(REG_STATUS, status);
        offset = address_edge - write_edge;
        if (offset < LATCH_FIRST_EDGE && status !== STATUS_CORE_READY) begin
          model.fail($sformatf("STATUS reads %h %0d hclk edges after the CTRL write that sets BASE_VALID", status, offset));
        end
        if (offset >= LATCH_LAST_EDGE && status !== (STATUS_CORE_READY | STATUS_BASE_LATCHED)) begin
          model.fail($sformatf("STATUS reads %h %0d hclk edges after the CTRL write that sets BASE_VALID", status, offset));
        end
      end while (status !== (STATUS_CORE_READY | STATUS_BASE_LATCHED) && offset < 2 * LATCH_LAST_EDGE);
      if (offset < earliest) earliest = offset;
      if (offset > latest) latest = offset;
      wait_core_ready();
    end
    $display("BASE_LATCHED first read as 1 between %0d and %0d hclk edges after the CTRL write", earliest, latest);
  endtask

  // CONFIGURATION AND LEAF BASE
  int next_region = 16'h0100;

  task automatic commit_in_new_region(string where);
    logic [24:0] page;
    page = page_at(next_region, $urandom_range(511));
    next_region++;
    push_page(page, $urandom_range(1), random_pattern());
    wait_quiet(where);
    push_read(address_at(page, 0));
  endtask

  task automatic test_config();
    logic [24:0] page;
    logic [13:0] base;

    // no elision and no leaf traffic before BASE_VALID
    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN);
    for (int i = 0; i < 2; i++) begin
      page = fresh_page();
      push_page(page, 1, '0);
      read_page_lines(page, 4);
    end
    wait_quiet("before BASE_VALID");
    expect_status(STATUS_CORE_READY);
    check_counters("before BASE_VALID");

    configure(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    wait_core_ready();
    commit_in_new_region("first commit");

    // the base is latched once per core reset
    u_ahb.write_register(REG_LEAF_BASE, 32'(LEAF_BASE_B));
    base_written = LEAF_BASE_B;
    cycles(100);
    commit_in_new_region("LEAF_BASE rewritten");

    // hresetn alone keeps the latched base, and the first access after it answers
    pulse_reset(0, 1, reset_min_ns);
    u_ahb.expect_register(REG_CTRL, 32'h0, '1);
    u_ahb.expect_register(REG_LEAF_BASE, 32'h0, '1);
    expect_status(STATUS_CORE_READY | STATUS_BASE_LATCHED);
    configure(LEAF_BASE_B, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    cycles(100);
    model.set_elision(1);
    commit_in_new_region("after hresetn");

    // hresetn in each cycle of a configuration copy
    for (int k = 0; k < 16; k++) begin
      base = LEAF_BASE_B ^ 14'(k + 1);
      u_ahb.write_register(REG_LEAF_BASE, 32'(base));
      u_ahb.write_register(REG_CTRL, CTRL_ELIDE_EN | CTRL_BASE_VALID);
      cycles(k);
      #(0.1);
      pulse_reset(0, 1, reset_min_ns);
      u_ahb.expect_register(REG_CTRL, 32'h0, '1);
      configure(base, CTRL_ELIDE_EN | CTRL_BASE_VALID);
      cycles(100);
      model.set_elision(1);
      commit_in_new_region("hresetn sweep");
    end

    // rst_n in each cycle of a status copy, then a new base is latched
    for (int k = 0; k < 12; k++) begin
      longint target;
      page = fresh_page();
      target = control.accepted_writes + 64;
      push_page(page, 1, '0);
      while (control.accepted_writes < target) @(posedge clk);
      cycles(k);
      #(0.1);
      pulse_reset(1, 0, reset_min_ns);
      push_read(address_at(page, 1));
      wait_core_ready();
      check_counters("rst_n sweep");
      commit_in_new_region("rst_n sweep");
      check_counters("rst_n sweep commit");
    end

    // rst_n in each cycle of a configuration copy, so the new base is latched
    for (int k = 0; k < 8; k++) begin
      base = LEAF_BASE_A ^ 14'(k + 3);
      u_ahb.write_register(REG_LEAF_BASE, 32'(base));
      base_written = base;
      cycles(k);
      #(0.1);
      pulse_reset(1, 0, reset_min_ns);
      push_read(data_address());
      wait_core_ready();
      commit_in_new_region("rst_n in a configuration copy");
    end

    // hresetn in each cycle of a status copy
    for (int k = 0; k < 8; k++) begin
      longint target;
      base = base_written;
      page = fresh_page();
      target = control.accepted_writes + 64;
      push_page(page, 0, random_pattern());
      while (control.accepted_writes < target) @(posedge clk);
      cycles(k);
      #(0.1);
      pulse_reset(0, 1, reset_min_ns);
      u_ahb.expect_register(REG_CTRL, 32'h0, '1);
      configure(base, CTRL_ELIDE_EN | CTRL_BASE_VALID);
      cycles(100);
      model.set_elision(1);
      wait_quiet("hresetn in a status copy");
      check_counters("hresetn in a status copy");
    end

    phase_base_latch_timing();
    commit_in_new_region("after the BASE_LATCHED rounds");

    // register map corners
    u_ahb.expect_error(0, 8'h05, 3'b010);
    u_ahb.expect_error(1, 8'h04, 3'b000);
    u_ahb.expect_error(0, 8'h0C, 3'b001);
    u_ahb.expect_register(8'h40, 32'h0, '1);
    u_ahb.write_register(REG_ID, 32'h0);
    u_ahb.write_register(REG_COUNTER_FIRST, 32'h1234);
    u_ahb.expect_register(REG_ID, ID_VALUE, '1);
    u_ahb.expect_register(REG_CTRL, ctrl_written, '1);
    check_counters("register map");
  endtask

  // RESETS IN TRAFFIC
  typedef enum int {CORE_ALONE, HOST_ALONE, BOTH_RESETS} reset_kind_e;
  bit traffic_stop = 0;

  // Before hresetn the open pages are dropped and the queued writes drained,
  // because the core learns of the cleared ELIDE_EN only at the next
  // configuration copy.
  task automatic reset_in_traffic(reset_kind_e kind, int delay, real length_ns);
    mix_t mix;
    logic [13:0] base;
    logic [31:0] ctrl;
    base = base_written;
    ctrl = ctrl_written;
    mix = default_mix();
    if (kind != CORE_ALONE) begin
      abandon_streams();
      mix = quiet_mix();
      while (control.write_queue.size() != 0 || m2s_rwd_valid) @(posedge clk);
      cycles(8);
    end
    open_streams(kind == CORE_ALONE ? 4 : 0);
    traffic_stop = 0;
    fork
      begin
        while (!traffic_stop) begin
          @(posedge clk);
          if (control.read_queue.size() < 2 && control.write_queue.size() < 2) push_random(mix, 1);
        end
      end
      begin
        cycles(delay);
        #(0.1);
        if (kind != HOST_ALONE) streams.delete();
        pulse_reset(kind != HOST_ALONE, kind != CORE_ALONE, length_ns);
        traffic_stop = 1;
      end
    join
    if (kind != CORE_ALONE) begin
      u_ahb.expect_register(REG_CTRL, 32'h0, '1);
      configure(base, ctrl);
    end
    if (kind != HOST_ALONE) begin
      push_read(data_address());
      wait_core_ready();
    end else begin
      cycles(100);
      model.set_elision(1);
    end
    wait_quiet("after reset in traffic");
  endtask

  // hresetn falls in the middle of AHB transfers, which are lost with it.
  task automatic phase_host_reset_in_transfer();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [13:0] base;
    logic [31:0] ctrl;
    base = base_written;
    ctrl = ctrl_written;
    for (int k = 0; k < 4; k++) begin
      traffic_stop = 0;
      fork
        begin
          while (!traffic_stop) begin
            u_ahb.transfer(0, REG_ID, 32'h0, 3'b010, data, error, aborted);
            if (!aborted && (error || data !== ID_VALUE)) model.fail($sformatf("ID reads %h around hresetn", data));
          end
        end
        begin
          repeat (3) @(posedge hclk);
          #(1.0 * k);
          pulse_reset(0, 1, reset_min_ns);
          traffic_stop = 1;
        end
      join
      u_ahb.expect_register(REG_CTRL, 32'h0, '1);
      configure(base, ctrl);
    end
    cycles(100);
    model.set_elision(1);
  endtask

  task automatic test_resets();
    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    commit_and_read(2);
    open_streams(4);
    random_traffic(600, default_mix(), 1);
    wait_quiet("resets warm-up");
    reset_in_traffic(CORE_ALONE, 150, reset_min_ns);
    reset_in_traffic(HOST_ALONE, 150, reset_min_ns);
    reset_in_traffic(BOTH_RESETS, 150, reset_min_ns);
    reset_in_traffic(CORE_ALONE, 333, reset_min_ns * 5.0);
    reset_in_traffic(HOST_ALONE, 271, reset_min_ns * 3.0);
    reset_in_traffic(BOTH_RESETS, 419, reset_min_ns * 2.5);
    phase_host_reset_in_transfer();
    commit_and_read(2);
    check_counters("resets");
  endtask

  // RANDOM TRAFFIC AND RESETS FROM RANDOM STATES
  // 10 to 14 blocks of one leaf set, each in a region of its own, hold one to
  // three elided pages each, zero or pattern. The set has more blocks than
  // ways, so reads of these blocks, elided and backed pages alike, taken in
  // random order with random gaps, meet fills, write-backs and the replays
  // that install a block. Reads come in visits of a few reads to one block.
  localparam int EVICTION_GROUP = 6;
  localparam int EVICTION_TAG = 16;

  // leaf lines whose fill data was accepted on dram_rd
  bit eviction_watch = 0;
  logic [30:0] eviction_leaf_line[64];
  bit eviction_leaf_id[64];
  logic [30:0] eviction_fills[$];

  always @(posedge clk) begin
    if (eviction_watch) begin
      if (dram_rd_valid && dram_rd_ready && eviction_leaf_id[dram_rd_id]) eviction_fills.push_back(eviction_leaf_line[dram_rd_id]);
      if (dram_rd_valid && dram_rd_ready) eviction_leaf_id[dram_rd_id] = 0;
      if (dram_req_valid && dram_req_ready && !dram_req_write) begin
        eviction_leaf_id[dram_req_id] = model.is_leaf(dram_req_address);
        eviction_leaf_line[dram_req_id] = dram_req_address;
      end
    end
  end

  function automatic logic [24:0] eviction_page(logic [24:0] elided[$], int elided_count[$], int set, int block);
    if ($urandom_range(3) == 0) return {12'(EVICTION_TAG + block), 8'(set), 5'($urandom_range(31))};
    return elided[3 * block + $urandom_range(elided_count[block] - 1)];
  endfunction

  function automatic bit page_outstanding(logic [24:0] page);
    foreach (model.outstanding[tag]) if (model.outstanding[tag].address[30:6] == page) return 1;
    return 0;
  endfunction

  // A read behind the install must be to another page than the one whose
  // miss started the fill, since a read of that page waits behind it anyway.
  function automatic logic [24:0] eviction_follow_page(logic [24:0] elided[$], int elided_count[$], int set, int block);
    logic [24:0] choices[$];
    for (int i = 0; i < elided_count[block]; i++) begin
      if (!page_outstanding(elided[3 * block + i])) choices.push_back(elided[3 * block + i]);
    end
    if (choices.size() == 0) return {12'(EVICTION_TAG + block), 8'(set), 5'($urandom_range(31))};
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  task automatic phase_evictions();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] elided[$];
    int elided_count[$];
    int set;
    int blocks;
    bit reads_done;
    set = $urandom_range(255);
    blocks = $urandom_range(14, 10);

    // elided pages, committed six at a time to stay within the tracker
    for (int b = 0; b < blocks; b++) begin
      int first;
      first = $urandom_range(31);
      elided_count.push_back($urandom_range(3, 1));
      for (int i = 0; i < 3; i++) begin
        elided.push_back({12'(EVICTION_TAG + b), 8'(set), 5'(first + 7 * i)});
        if (i >= elided_count[b]) continue;
        pages.push_back(elided[3 * b + i]);
        zero.push_back($urandom_range(2) == 0);
        patterns.push_back(random_pattern());
        if (pages.size() == EVICTION_GROUP) begin
          commit_pages(pages, zero, patterns);
          pages.delete();
          zero.delete();
          patterns.delete();
        end
      end
    end
    if (pages.size() != 0) commit_pages(pages, zero, patterns);

    eviction_fills.delete();
    eviction_watch = 1;
    reads_done = 0;
    fork
      // visits of two to five reads to a random block
      begin
        for (int visit = 0; visit < 4 * blocks; visit++) begin
          int b;
          int reads;
          b = $urandom_range(blocks - 1);
          reads = $urandom_range(5, 2);
          for (int i = 0; i < reads; i++) begin
            cycles($urandom_range(7) == 0 ? $urandom_range(80, 20) : $urandom_range(12, 1));
            wait_queue_room(2);
            push_read(address_at(eviction_page(elided, elided_count, set, b), $urandom_range(63)));
          end
        end
        reads_done = 1;
      end

      // The replay that installs a filled block takes S a few edges after
      // the fill data, and only a read accepted on that edge passes D
      // before the install. After three fills in four, a read of the block
      // is offered on the second or third edge after its data.
      begin
        while (!reads_done) begin
          @(negedge clk);
          while (eviction_fills.size() != 0) begin
            logic [30:0] line;
            int b;
            line = eviction_fills.pop_front();
            b = int'(line[16:5]) - EVICTION_TAG;
            if (line[4:0] != 5'(set >> 3) || b < 0 || b >= blocks || $urandom_range(3) == 0) continue;
            if ($urandom_range(1) == 0) @(negedge clk);
            push_read(address_at(eviction_follow_page(elided, elided_count, set, b), $urandom_range(63)));
          end
        end
      end
    join
    eviction_watch = 0;
    wait_quiet("evictions");
  endtask

  // More open pages than any tracker size holds, none completed, then each
  // dropped by a line of class none.
  task automatic phase_tracker_churn();
    logic [24:0] pages[$];
    for (int i = 0; i < 24; i++) pages.push_back(fresh_page());
    for (int line = 0; line < 2; line++) begin
      foreach (pages[i]) begin
        wait_queue_room(4);
        push_write(address_at(pages[i], line), i % 2 == 0 ? '0 : {4{128'(i + 1) * 128'h0101_0101_0101_0101_0101_0101_0101_0101}});
      end
    end
    foreach (pages[i]) push_write(address_at(pages[i], 2), random_line());
    wait_quiet("tracker churn");
  endtask

  task automatic test_random();
    bring_up(LEAF_BASE_A, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    control.grant_delay = $urandom_range(40, 2);
    control.dram_latency_min = $urandom_range(20, 5);
    control.dram_latency_max = control.dram_latency_min + $urandom_range(40);
    model.bad_line[address_at(data_pages[2], 7)] = 1;
    phase_evictions();
    phase_tracker_churn();
    commit_and_read(4);
    open_streams(6);
    random_traffic(1000, default_mix(), 1);

    control.dram_req_ready_percent = $urandom_range(100, 60);
    control.dram_wr_ready_percent = $urandom_range(100, 60);
    control.drs_ready_percent = $urandom_range(100, 70);
    control.ndr_ready_percent = $urandom_range(100, 70);
    control.request_gap_percent = $urandom_range(30);
    for (int round = 0; round < random_rounds; round++) begin
      real length_ns;
      length_ns = reset_min_ns * (1.0 + $urandom_range(200) / 100.0);
      reset_in_traffic(reset_kind_e'($urandom_range(2)), $urandom_range(1200, 100), $urandom_range(1) == 0 ? reset_min_ns : length_ns);
      open_streams(6);
      random_traffic(800, default_mix(), 1);
    end
    wait_quiet("random");
    check_counters("random");
  endtask

  // METADATA BUFFERS AND QUEUE PLACES
  // A run from a fresh reset, so that the order in which the update buffers
  // and the wait queue take their entries is known.

  // A commit and reads of 13 more blocks of its region write 14 leaf rows,
  // more than the 12 of the leaf row buffer, so rows written before them are
  // read from their macros afterwards.
  task automatic flush_leaf_rows(logic [11:0] tag);
    push_page({tag, 8'hA0, 5'd0}, 1, '0);
    wait_quiet("row flush, commit");
    for (int block = 1; block <= 13; block++) push_read({tag, 8'hA0 + 8'(block), 5'd3, 6'd0});
    wait_quiet("row flush, fills");
  endtask

  // Six pattern pages take six rows of the pattern way buffer after the reset.
  // The last one is materialized, which releases its way, and the next commit
  // in its set writes the same row again. Reads of that page must return its
  // own pattern, not the one of the released page.
  task automatic phase_pattern_row_rewrite();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] released;
    logic [24:0] second;
    for (int i = 0; i < 6; i++) begin
      pages.push_back(page_at(16'h0200, 16 + i));
      zero.push_back(0);
      patterns.push_back(random_pattern());
    end
    commit_pages(pages, zero, patterns);
    released = pages[5];
    push_partial(address_at(released, 3), random_line(), random_partial_enables());
    wait_quiet("pattern row, materialization");

    second = page_at(16'h0201, 16 + 5);
    pages.delete();
    zero.delete();
    patterns.delete();
    pages.push_back(second);
    zero.push_back(0);
    patterns.push_back(random_pattern());
    commit_pages(pages, zero, patterns);
    read_page_lines(second, 8);
    read_page_lines(released, 2);
    wait_quiet("pattern row, reads");
  endtask

  // Four blocks of leaf set 6B take ways 0 to 3, the fourth with a pattern
  // page at index 14. Each commit is made alone, and the rows are flushed
  // from the row buffer, so the reads of the pattern page decode its state
  // from the way 3 macro.
  task automatic phase_pattern_state_from_macro();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    logic [24:0] page;
    flush_leaf_rows(12'h310);
    for (int way = 0; way < 4; way++) begin
      page = {12'h300 + 12'(way), 8'h6B, 5'd14};
      pages.delete();
      zero.delete();
      patterns.delete();
      pages.push_back(page);
      zero.push_back(way < 3);
      patterns.push_back(random_pattern());
      commit_pages(pages, zero, patterns);
    end
    flush_leaf_rows(12'h311);
    for (int way = 0; way < 4; way++) read_page_lines({12'h300 + 12'(way), 8'h6B, 5'd14}, 4);
    wait_quiet("pattern state from macro");
  endtask

  // A commit writes the leaf row of block 8D in way 0 while elided reads of
  // block 7C, also in way 0 and no longer in the row buffer, read that macro
  // in every cycle. The row finds no free cycle, so admission must pause
  // once it has waited 16 cycles. The limit adds the pipeline and a margin.
  localparam int ROW_PAUSE_LIMIT = 40;

  task automatic phase_row_write_pause();
    logic [24:0] busy_page;
    logic [24:0] commit_page;
    longint target;
    int drops;
    bit writes_done;
    busy_page = {12'h320, 8'h7C, 5'd3};
    commit_page = {12'h321, 8'h8D, 5'd2};
    push_page(busy_page, 1, '0);
    push_page({12'h321, 8'h8D, 5'd1}, 1, '0);
    wait_quiet("row pause, installs");
    flush_leaf_rows(12'h312);

    target = control.accepted_writes + 64;
    writes_done = 0;
    drops = 0;
    fork
      begin
        for (int line = 0; line < 64; line++) push_write(address_at(commit_page, line), '0);
        while (control.accepted_writes < target) @(posedge clk);
        for (int cycle = 0; cycle < ROW_PAUSE_LIMIT; cycle++) begin
          @(posedge clk);
          if (m2s_req_valid && !m2s_req_ready) drops++;
        end
        writes_done = 1;
      end
      begin
        while (!writes_done) begin
          while (control.read_queue.size() < 4) push_read(address_at(busy_page, $urandom_range(63)));
          @(posedge clk);
        end
      end
    join
    $display("row write pause: M2S Req ready low on %0d of %0d cycles after the commit", drops, ROW_PAUSE_LIMIT);
    if (drops == 0) begin
      model.fail($sformatf("M2S Req ready stayed high for %0d cycles after a commit while reads kept its leaf macro busy", ROW_PAUSE_LIMIT));
    end
    wait_quiet("row pause");
  endtask

  // Writes waiting in the wait queue hold NDR places. Ten writes fill ten NDR
  // places with the port held, then writes to a page whose alloc is held wait
  // behind its materialization, and only seven of them may be accepted. Two
  // rounds put them in every entry of the wait queue.
  task automatic phase_waiting_writes_hold_places();
    logic [24:0] page;
    longint writes_before;
    longint target;
    for (int round = 0; round < 2; round++) begin
      page = fresh_page();
      push_page(page, round == 0, random_pattern());
      wait_quiet("waiting writes, commit");

      control.ndr_hold_low = 1;
      control.hold_alloc_until_free = 1;
      writes_before = control.accepted_writes;
      target = writes_before + 10;
      for (int i = 0; i < 10; i++) push_write(data_address(), random_line());
      while (control.accepted_writes < target) @(posedge clk);
      for (int i = 0; i < 12; i++) push_partial(address_at(page, i), random_line(), random_partial_enables());
      cycles(300);
      $display("waiting writes, round %0d: %0d writes accepted with NDR held low, %0d of them behind a held alloc", round,
               control.accepted_writes - writes_before, control.accepted_writes - target);
      if (control.accepted_writes - writes_before > NDR_QUEUE_PLACES + 1) begin
        model.fail($sformatf("%0d writes accepted with NDR held low, %0d of them behind a held alloc",
                             control.accepted_writes - writes_before, control.accepted_writes - target));
      end
      control.ndr_hold_low = 0;
      control.hold_alloc_until_free = 0;
      wait_quiet("waiting writes");
    end
  endtask

  // The lines of a materialization wait in the background FIFO while
  // dram_req_ready is held low, with host writes queued beside them. Once
  // the port opens the materialization is waited on, so the lines must go
  // before the host commands until the last of them has been sent.
  task automatic phase_materialization_first();
    logic [24:0] page;
    longint target;
    int lines_seen;
    int host_between;
    page = fresh_page();
    push_page(page, 0, random_pattern());
    wait_quiet("materialization first, commit");

    control.dram_req_hold_low = 1;
    target = control.allocs_received + 1;
    push_partial(address_at(page, 20), random_line(), random_partial_enables());
    while (control.allocs_received < target) @(posedge clk);
    for (int i = 0; i < 12; i++) push_write(data_address(), random_line());
    cycles(80);

    control.dram_req_hold_low = 0;
    lines_seen = 0;
    host_between = 0;
    while (lines_seen < 64) begin
      @(posedge clk);
      if (dram_req_valid && dram_req_ready) begin
        if (dram_req_address[30:6] == page) lines_seen++;
        else if (lines_seen > 0 && !model.is_leaf(dram_req_address)) host_between++;
      end
    end
    $display("materialization first: %0d host commands between the 64 lines", host_between);
    if (host_between != 0) begin
      model.fail($sformatf("%0d host commands went between the lines of a materialization that was waited on", host_between));
    end
    wait_quiet("materialization first");
  endtask

  // ZERO_PAGES passes 256, so its second byte takes a carry.
  task automatic phase_counter_carry();
    logic [24:0] pages[$];
    bit zero[$];
    logic [127:0] patterns[$];
    for (int batch = 0; batch < 33; batch++) begin
      pages.delete();
      zero.delete();
      patterns.delete();
      for (int i = 0; i < 8; i++) begin
        pages.push_back(page_at(16'h0500, 8 * batch + i));
        zero.push_back(1);
        patterns.push_back('0);
      end
      commit_pages(pages, zero, patterns);
    end
    check_counters("counter carry");
  endtask

  // Both channels offer a request on every edge, at one request per cycle:
  // elided reads on M2S Req, and full-line writes of data pages and of open
  // page streams on M2S RwD. With one place per cycle the channels are taken
  // in turn, so over the window the two counts may differ by a few requests.
  localparam int TURN_WINDOW = 1000;
  localparam int TURN_MARGIN = 16;

  task automatic phase_channel_turns();
    longint reads_before;
    longint writes_before;
    longint reads;
    longint writes;
    logic [24:0] page;
    bit window_done;
    open_streams(8);
    window_done = 0;
    fork
      begin
        while (!window_done) begin
          while (control.write_queue.size() < 4) begin
            if ($urandom_range(1) == 0) push_write(data_address(), random_line());
            else push_stream_write();
          end
          while (control.read_queue.size() < 4) begin
            if (pick_elided(page)) push_read(address_at(page, $urandom_range(63)));
            else push_read(data_address());
          end
          @(posedge clk);
        end
      end
      begin
        cycles(150);
        reads_before = control.accepted_reads;
        writes_before = control.accepted_writes;
        cycles(TURN_WINDOW);
        reads = control.accepted_reads - reads_before;
        writes = control.accepted_writes - writes_before;
        window_done = 1;
      end
    join
    $display("channel turns: %0d reads and %0d writes accepted in %0d cycles", reads, writes, TURN_WINDOW);
    if (reads - writes > TURN_MARGIN || writes - reads > TURN_MARGIN) begin
      model.fail($sformatf("channels not taken in turn: %0d reads and %0d writes in %0d cycles with both always offered",
                           reads, writes, TURN_WINDOW));
    end
    wait_quiet("channel turns");
  endtask

  task automatic test_buffers();
    bring_up(LEAF_BASE_B, CTRL_ELIDE_EN | CTRL_BASE_VALID);
    phase_pattern_row_rewrite();
    phase_pattern_state_from_macro();
    phase_row_write_pause();
    phase_waiting_writes_hold_places();
    phase_materialization_first();
    phase_counter_carry();
    phase_channel_turns();
    check_counters("buffers");
  endtask

  initial begin
    model = new();
    control = new();
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", random_rounds));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    reset_min_ns = 4.0 * hclk_ps / 1000.0;
    make_data_pages();
    arguments_read = 1;

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "ordinary": test_ordinary();
      "latency": test_latency();
      "allocator": test_allocator();
      "core_reset": test_core_reset();
      "config": test_config();
      "resets": test_resets();
      "random": test_random();
      "buffers": test_buffers();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
