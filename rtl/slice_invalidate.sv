// One-entry invalidate register that sends the invalidate down the lookup pipeline.
module slice_invalidate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [31:0] inv_addr,
  output logic        inv_done,

  input  logic        accept,
  input  logic        enter,
  input  logic        response_taken,

  input  logic        inject,
  input  logic        applied,
  output logic        waiting,
  output logic        travelling,
  output logic [1:0]  kind,
  output logic [31:0] address
);

  logic [7:0] outstanding;
  logic [7:0] entered;            // requests past the skid buffer
  logic [7:0] older;
  logic [7:0] older_next;
  logic [7:0] entered_before;
  logic       draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      travelling <= 1'b0;
    end else begin
      if (inv_valid) begin
        waiting <= 1'b1;
      end else if (inject) begin
        waiting <= 1'b0;
      end
      if (inject) begin
        travelling <= 1'b1;
      end else if (applied) begin
        travelling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      kind <= inv_kind;
      address <= inv_addr;
    end
  end

  // OLDER REQUESTS
  // Every request accepted up to the invalidate's arrival must be answered before done. So must every request
  // that left the skid buffer before the invalidate passed M2, since one that entered T1 just behind it can still
  // hit the old way or join an entry before its mark. Both sets are the oldest requests, so the larger count
  // covers them.
  assign older_next = (response_taken && older != 8'b0) ? older - 8'd1 : older;
  assign entered_before = entered - {7'b0, response_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'b0;
      entered <= 8'b0;
      older <= 8'b0;
    end else begin
      outstanding <= outstanding + {7'b0, accept} - {7'b0, response_taken};
      entered <= entered + {7'b0, enter} - {7'b0, response_taken};
      if (inv_valid) begin
        older <= outstanding + {7'b0, accept} - {7'b0, response_taken};
      end else if (applied && entered_before > older_next) begin
        older <= entered_before;
      end else begin
        older <= older_next;
      end
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      if (applied) begin
        draining <= 1'b1;
      end else if (draining && older == 8'b0) begin
        draining <= 1'b0;
      end
      inv_done <= draining && older == 8'b0;
    end
  end

endmodule
