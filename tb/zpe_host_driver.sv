module zpe_host_driver (
  input  logic         clk,
  input  logic         rst_n,

  output logic         m2s_req_valid,
  input  logic         m2s_req_ready,
  output logic [3:0]   m2s_req_opcode,
  output logic [30:0]  m2s_req_address,
  output logic [15:0]  m2s_req_tag,

  output logic         m2s_rwd_valid,
  input  logic         m2s_rwd_ready,
  output logic [3:0]   m2s_rwd_opcode,
  output logic [30:0]  m2s_rwd_address,
  output logic [15:0]  m2s_rwd_tag,
  output logic [511:0] m2s_rwd_data,
  output logic [63:0]  m2s_rwd_byte_enable,

  output logic         s2m_drs_ready,
  output logic         s2m_ndr_ready
);
  import zpe_ref_pkg::*;
  import zpe_tb_pkg::*;

  initial begin
    m2s_req_valid = 0;
    m2s_req_opcode = '0;
    m2s_req_address = '0;
    m2s_req_tag = '0;
    m2s_rwd_valid = 0;
    m2s_rwd_opcode = '0;
    m2s_rwd_address = '0;
    m2s_rwd_tag = '0;
    m2s_rwd_data = '0;
    m2s_rwd_byte_enable = '0;
    s2m_drs_ready = 0;
    s2m_ndr_ready = 0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit apart(logic [30:0] first, logic [30:0] second);
    if (control.read_beside_write) return first != second;
    return first[30:6] != second[30:6];
  endfunction

  // Requests to one page are never offered on both channels at once, so their
  // order is always the order of their handshakes. With read_beside_write set
  // only requests to one line are kept apart, and the stimulus must read only
  // lines whose data is the same on either side of a write taken on one edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2s_req_valid <= 0;
      m2s_rwd_valid <= 0;
      s2m_drs_ready <= 0;
      s2m_ndr_ready <= 0;
      if (control != null) control.flush();
    end else begin
      bit req_busy;
      bit rwd_busy;
      host_request request;
      logic [30:0] req_line;
      logic [30:0] rwd_line;

      req_busy = m2s_req_valid && !m2s_req_ready;
      rwd_busy = m2s_rwd_valid && !m2s_rwd_ready;
      req_line = m2s_req_address;
      rwd_line = m2s_rwd_address;

      // READ CHANNEL
      if (!req_busy) begin
        m2s_req_valid <= 0;
        if (control.read_queue.size() != 0 && !chance(control.request_gap_percent)
            && !(rwd_busy && !apart(rwd_line, control.read_queue[0].address))) begin
          request = control.read_queue.pop_front();
          m2s_req_valid <= 1;
          m2s_req_opcode <= request.opcode;
          m2s_req_address <= request.address;
          m2s_req_tag <= control.take_tag();
          req_busy = 1;
          req_line = request.address;
        end
      end

      // WRITE CHANNEL
      if (!rwd_busy) begin
        m2s_rwd_valid <= 0;
        if (control.write_queue.size() != 0 && !chance(control.request_gap_percent)
            && !(req_busy && !apart(req_line, control.write_queue[0].address))) begin
          request = control.write_queue.pop_front();
          m2s_rwd_valid <= 1;
          m2s_rwd_opcode <= request.opcode;
          m2s_rwd_address <= request.address;
          m2s_rwd_tag <= control.take_tag();
          m2s_rwd_data <= request.data;
          m2s_rwd_byte_enable <= request.byte_enable;
        end
      end

      // RESPONSE READY
      s2m_drs_ready <= !control.drs_hold_low && chance(control.drs_ready_percent);
      s2m_ndr_ready <= !control.ndr_hold_low && chance(control.ndr_ready_percent);
    end
  end

endmodule
