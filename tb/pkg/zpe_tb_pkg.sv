package zpe_tb_pkg;
  import zpe_ref_pkg::*;

  class host_request;
    bit write = 0;
    logic [3:0] opcode = '0;
    logic [30:0] address = '0;
    logic [511:0] data = '0;
    logic [63:0] byte_enable = '0;
  endclass

  class bench_control;
    // host side
    host_request read_queue[$];
    host_request write_queue[$];
    int request_gap_percent = 0;
    int drs_ready_percent = 100;
    int ndr_ready_percent = 100;
    bit drs_hold_low = 0;
    bit ndr_hold_low = 0;
    bit read_beside_write = 0;  // keep apart only requests to one line
    logic [15:0] next_tag = '0;
    longint accepted_requests = 0;
    longint accepted_writes = 0;
    longint accepted_reads = 0;
    longint busy_cycles = 0;
    longint idle_cycles_seen[$];

    // DRAM controllers
    int dram_req_ready_percent = 100;
    int dram_wr_ready_percent = 100;
    bit dram_req_hold_low = 0;
    bit dram_wr_hold_low = 0;
    int dram_latency_min = 10;
    int dram_latency_max = 40;
    longint leaf_reads = 0;
    longint leaf_returns = 0;

    // page allocator
    int credit_delay = 24;
    int alloc_credit_lag = 0;
    int free_credit_lag = 0;
    int initial_alloc_credits = 2;
    int initial_free_credits = 4;
    int credit_return_delay = 2;
    int grant_delay = 4;
    int refuse_next = 0;
    bit hold_alloc_until_free = 0;
    bit withhold_alloc_credits = 0;
    bit withhold_free_credits = 0;
    longint allocs_received = 0;
    longint frees_received = 0;

    // clock and reset bookkeeping
    longint clk_cycle = 0;

    function logic [15:0] take_tag();
      logic [15:0] tag;
      do begin
        tag = next_tag;
        next_tag = next_tag + 16'd1;
      end while (model.outstanding.exists(tag));
      return tag;
    endfunction

    function bit queues_empty();
      return read_queue.size() == 0 && write_queue.size() == 0;
    endfunction

    function void flush();
      read_queue.delete();
      write_queue.delete();
    endfunction
  endclass

  bench_control control;

endpackage
