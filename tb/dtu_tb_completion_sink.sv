module dtu_tb_completion_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       core_cycle,
  input  logic [127:0] cpl_data,
  input  logic         cpl_valid,
  output logic         cpl_ready
);
  import dtu_tb_pkg::*;

  bit stalled;
  int long_stall;
  int stall_hits;

  initial begin
    cpl_ready = 1'b0;
    stalled = 0;
    long_stall = 0;
    stall_hits = 0;
  end

  // A completion must follow the response of every burst of its message.
  function automatic void check_order(logic [127:0] record);
    logic [4:0] msg;
    burst_t burst;
    msg = record[120:116];
    foreach (bursts[k]) begin
      burst = bursts[k];
      if (burst.owners[msg])
        report_error($sformatf("completion of message %0d before the response to burst %0d at %h",
                               msg, burst.sequence_number, burst.addr));
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && cpl_valid && cpl_ready) begin
      check_order(cpl_data);
      note_completion(cpl_data);
      last_host_activity = core_cycle;
      stalled = 0;
    end
  end

  always @(negedge core_clk) begin
    case (cpl_stall)
      STALL_SINGLE: begin
        if (cpl_valid && !stalled && (received_completions.size() % 3) != 2) begin
          cpl_ready <= 1'b0;
          stalled = 1;
          stall_hits++;
        end else begin
          cpl_ready <= 1'b1;
        end
      end
      STALL_RANDOM: begin
        if (long_stall > 0) begin
          long_stall--;
          cpl_ready <= 1'b0;
        end else if (random_percent(2)) begin
          long_stall = random_range(8, 60);
          cpl_ready <= 1'b0;
        end else begin
          cpl_ready <= random_percent(50);
        end
      end
      default: cpl_ready <= 1'b1;
    endcase
  end

endmodule
