// Texture unit: issues queued requests, applies response backpressure and checks each response.
module texture_unit
  import translator_model::*;
  import translator_scoreboard::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  unit,
  output logic        req_valid,
  output logic [95:0] req_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data
);

  bench_request presented = null;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = 64'd0;

  initial begin
    req_valid = 1'b0;
    req_data = 96'd0;
    rsp_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      presented = null;
      presenting[unit] = 0;
      previous_valid = 1'b0;
      req_valid <= reset_probe;
      req_data <= {20'hFFFFF, 76'd0};
      rsp_ready <= 1'b0;
    end else begin

      // REQUEST ACCEPTED
      if ($isunknown(req_ready) || $isunknown(rsp_valid)) begin
        fail($sformatf("unit %0d: tex_req_ready or tex_rsp_valid unknown", unit));
      end
      if (req_valid && req_ready === 1'b1 && presented != null) begin
        request_accepted(int'(unit), presented);
        presented = null;
      end

      // RESPONSE CHECKED
      if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
        if (rsp_valid !== 1'b1 || rsp_data !== previous_data) begin
          fail($sformatf("unit %0d: response withdrawn or changed before it was taken", unit));
        end
      end
      if (rsp_ready === 1'b0) ready_low_cycle[unit] = cycle;
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        response_seen(int'(unit), rsp_data);
      end
      previous_valid = rsp_valid;
      previous_ready = rsp_ready;
      previous_data = rsp_data;

      // NEXT REQUEST
      if (presented == null) begin
        if (issue_queue[unit].size() > 0 && issue_queue[unit][0].not_before <= cycle + 1) begin
          presented = issue_queue[unit].pop_front();
        end
      end
      presenting[unit] = presented != null;
      req_valid <= presented != null;
      if (presented != null) begin
        req_data <= presented.fields;
      end else begin
        req_data <= 96'd0;
      end

      // BACKPRESSURE
      rsp_ready <= random_below(100, STREAM_UNIT + int'(unit)) < response_ready_percent[unit]
                   && (cycle + 1) % response_ready_every[unit] == 0;
    end
  end

endmodule
