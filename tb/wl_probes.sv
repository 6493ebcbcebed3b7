`timescale 1ns/1ps

package wl_probe_pkg;
  int walker_armed = 0;
  int walker_reached = 0;
  int fc_measured = 0;
  int fc_late = 0;
  int fc_mismatches = 0;
  int fc_second = 0;
  int fc_behind = 0;
  int fc_histogram [10];
endpackage

// a prefetch that survives a cancelled fetch of another row, and its later use
module wl_walker_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       next_valid,
  input logic [4:0] next_row,
  input logic       fetch,
  input logic [4:0] fetch_row,
  input logic       write,
  input logic [4:0] write_row,
  input logic       load,
  input logic       from_next
);

  bit armed = 1'b0;
  int armed_row;

  always @(posedge clk) begin
    if (!rst_n || load || !next_valid) begin
      armed = 1'b0;
    end else begin
      if (armed && from_next && next_row == armed_row) begin
        wl_probe_pkg::walker_reached++;
        $display("%t ns  PROBE %m: row %0d taken from the prefetch after the fetch of another row was cancelled", $realtime, armed_row);
        armed = 1'b0;
      end
      if (fetch && write && write_row == fetch_row && fetch_row != next_row) begin
        if (!armed) wl_probe_pkg::walker_armed++;
        armed = 1'b1;
        armed_row = next_row;
        $display("%t ns  PROBE %m: prefetch holds row %0d, fetch of row %0d cancelled by a write", $realtime, next_row, fetch_row);
      end
    end
  end

endmodule

// pop of the stripe holding a flow-control packet's LPCRC dword to the eligibility register
module wl_fc_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         stripe_valid,
  input logic [127:0] stripe_data,
  input logic         fc_update,
  input logic [3:0]   fc_vl,
  input logic [11:0]  fc_fccl
);

  localparam logic [31:0] FC_START = 32'hFB20_0283;
  localparam int BASE_CYCLES = 5;

  typedef struct {
    longint pop_edge;
    longint decode_edge;
    int vl;
    int fccl;
    bit applies;
    bit second;
  } popped_t;

  popped_t popped [$];
  logic [31:0] previous [2];
  longint edge_count = 0;
  longint last_decode = 0;

  function automatic logic [15:0] crc16(logic [31:0] word);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h100B;
    end
    return ~crc;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      popped.delete();
      previous = '{32'h0, 32'h0};
    end else begin
      // the pop register was loaded at the last edge
      if (stripe_valid) begin
        logic [31:0] stream [6];
        int found;
        stream[0] = previous[0];
        stream[1] = previous[1];
        for (int position = 0; position < 4; position++) begin
          stream[2 + position] = {stripe_data[127 - 8 * position -: 8], stripe_data[95 - 8 * position -: 8],
                                  stripe_data[63 - 8 * position -: 8], stripe_data[31 - 8 * position -: 8]};
        end
        // every flow-control frame takes a decode slot, also one with a bad LPCRC or one that is ignored
        found = 0;
        for (int position = 2; position < 6; position++) begin
          if (stream[position - 2] == FC_START) begin
            popped_t item;
            logic [31:0] fields;
            fields = stream[position - 1];
            item.pop_edge = edge_count - 1;
            item.decode_edge = edge_count + 1 > last_decode + 1 ? edge_count + 1 : last_decode + 1;
            last_decode = item.decode_edge;
            item.vl = fields[15:12];
            item.fccl = fields[11:0];
            item.applies = stream[position] == {crc16(fields), 16'h0000} && fields[31:28] <= 1 && fields[15:12] <= 7;
            item.second = found > 0;
            found++;
            popped.push_back(item);
          end
        end
        previous = '{stream[4], stream[5]};
      end

      // the FCCL register loads at this edge and the eligibility register at the next
      if (fc_update) begin
        while (popped.size() > 0 && (!popped[0].applies || popped[0].vl != fc_vl || popped[0].fccl != fc_fccl)) void'(popped.pop_front());
        if (popped.size() == 0) begin
          wl_probe_pkg::fc_mismatches++;
          if (wl_probe_pkg::fc_mismatches <= 10)
            $display("%t ns  PROBE ERROR: FCCL %0d of VL %0d loaded with no matching flow-control packet popped", $realtime, fc_fccl, fc_vl);
        end else begin
          int cycles;
          int expected;
          cycles = int'(edge_count + 1 - popped[0].pop_edge + 1);
          expected = BASE_CYCLES + int'(popped[0].decode_edge - (popped[0].pop_edge + 2));
          wl_probe_pkg::fc_measured++;
          if (cycles < 10) wl_probe_pkg::fc_histogram[cycles]++;
          if (expected > BASE_CYCLES) begin
            if (popped[0].second) wl_probe_pkg::fc_second++;
            else wl_probe_pkg::fc_behind++;
          end
          if (cycles != expected) begin
            wl_probe_pkg::fc_late++;
            if (wl_probe_pkg::fc_late <= 10)
              $display("%t ns  PROBE ERROR: flow-control packet for VL %0d reached the eligibility register %0d cycles after its pop, expected %0d",
                       $realtime, fc_vl, cycles, expected);
          end
          void'(popped.pop_front());
        end
      end
    end
  end

endmodule

module wl_probe_report;

  string test_name = "workload";

  initial void'($value$plusargs("test=%s", test_name));

  final begin
    string verdict;
    verdict = "";
    $display("PROBE walker: %0d prefetches kept over a cancelled fetch, %0d of them used", wl_probe_pkg::walker_armed, wl_probe_pkg::walker_reached);
    $display("PROBE flow control: %0d packets measured, %0d off the expected path, %0d unmatched; cycles from the pop: 5: %0d, 6: %0d, 7: %0d, 8: %0d",
             wl_probe_pkg::fc_measured, wl_probe_pkg::fc_late, wl_probe_pkg::fc_mismatches,
             wl_probe_pkg::fc_histogram[5], wl_probe_pkg::fc_histogram[6], wl_probe_pkg::fc_histogram[7], wl_probe_pkg::fc_histogram[8]);
    $display("PROBE flow control: %0d decoded a cycle late behind a packet of the same stripe, %0d behind one of an earlier stripe",
             wl_probe_pkg::fc_second, wl_probe_pkg::fc_behind);
    if ((test_name == "walker_prefetch" || test_name == "tables") && wl_probe_pkg::walker_reached == 0) verdict = "the walker never took a row from a prefetch kept over a cancelled fetch";
    if (test_name == "grants" && wl_probe_pkg::fc_measured < 1000) verdict = "fewer than 1000 flow-control packets measured";
    if (wl_probe_pkg::fc_late > 0 || wl_probe_pkg::fc_mismatches > 0) verdict = "flow-control path off its figures";
    if (verdict != "") begin
      $display("BENCH FAIL (probe: %s)", verdict);
      $error("probe: %s", verdict);
    end
  end

endmodule

bind wl_arb_walker wl_walker_probe u_walker_probe (
  .clk(clk),
  .rst_n(rst_n),
  .next_valid(next_valid),
  .next_row(next_row),
  .fetch(fetch),
  .fetch_row(fetch_row),
  .write(write),
  .write_row(write_row),
  .load(load),
  .from_next(from_next)
);

bind wezen_ll wl_fc_probe u_fc_probe (
  .clk(core_clock),
  .rst_n(core_reset_n),
  .stripe_valid(u_rx_front.u_deskew_control.stripe_valid),
  .stripe_data(u_rx_front.u_deskew_control.stripe_data),
  .fc_update(u_tx_core.u_tx_credit.fc_update),
  .fc_vl(u_tx_core.u_tx_credit.fc_vl),
  .fc_fccl(u_tx_core.u_tx_credit.fc_fccl)
);

bind wezen_ll wl_probe_report u_probe_report ();
