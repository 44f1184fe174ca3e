// L2 channel end with request credits, fill credits and whole fills sent back to back.
module l2_channel_model
  import translator_model::*;
  import translator_scoreboard::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel,
  input  logic        req_valid,
  input  logic [47:0] req_data,
  output logic        req_credit,
  output logic        fill_valid,
  output logic [63:0] fill_data,
  output logic [9:0]  fill_tag,
  input  logic        fill_credit
);

  localparam int REQUEST_BUFFER = 4;
  localparam int FILL_CREDITS = 8;

  class l2_fill;
    bit [47:0] word;
    bit [127:0] data;
    longint ready_cycle;
  endclass

  bit [47:0] request_buffer[$];
  l2_fill waiting[$];
  l2_fill sending = null;
  int beats_sent = 0;
  int credits = FILL_CREDITS;
  int index = 0;

  function automatic l2_fill read_memory(bit [47:0] word);
    l2_fill fill;
    bit [31:0] page;
    bit [26:0] key;
    bit [63:0] reserved;
    int latency;
    fill = new();
    fill.word = word;
    if (word[47] == 0) begin
      page = word[31:0];
      reserved = mix64({16'hF111, word});
      fill.data = {64'd0, reserved[63:24], page_frame(page, page_generation(page))};
    end else begin
      key = word[26:0];
      fill.data = sector_codes(key, sector_generation(key));
    end
    latency = l2_latency_min + int'(random_below(l2_latency_max - l2_latency_min + 1, STREAM_CHANNEL + int'(channel)));
    fill.ready_cycle = cycle + latency;
    return fill;
  endfunction

  function automatic bit fill_released(l2_fill fill);
    if (!l2_hold[channel]) return 1;
    return l2_release.exists({fill.word[46:44], fill.word[47], fill.word[37:0]});
  endfunction

  function automatic int choose_fill();
    int ready[$];
    foreach (waiting[i]) begin
      if (waiting[i].ready_cycle <= cycle && fill_released(waiting[i])) ready.push_back(i);
    end
    if (ready.size() == 0) return -1;
    return l2_random_order ? ready[random_below(ready.size(), STREAM_CHANNEL + int'(channel))] : ready[0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      request_buffer.delete();
      waiting.delete();
      sending = null;
      beats_sent = 0;
      credits = FILL_CREDITS;
      req_credit <= 1'b0;
      fill_valid <= 1'b0;
      fill_data <= 64'd0;
      fill_tag <= 10'd0;
    end else begin

      // REQUESTS IN
      if ($isunknown(req_valid) || $isunknown(fill_credit)) begin
        fail($sformatf("L2 channel %0d: request valid or fill credit unknown", channel));
      end
      if (req_valid === 1'b1) begin
        if (request_buffer.size() >= REQUEST_BUFFER) begin
          fail($sformatf("L2 channel %0d: request %012h sent without a credit", channel, req_data));
        end else begin
          request_buffer.push_back(req_data);
        end
        l2_request_seen(int'(channel), req_data);
      end

      // FILL CREDITS IN
      if (fill_credit === 1'b1) begin
        credits++;
        if (credits > FILL_CREDITS) begin
          fail($sformatf("L2 channel %0d: fill credit returned with no beat outstanding", channel));
          credits = FILL_CREDITS;
        end
      end

      // REQUEST TAKEN, CREDIT RETURNED
      req_credit <= 1'b0;
      if (!l2_withhold[channel] && request_buffer.size() > 0 && random_below(100, STREAM_CHANNEL + int'(channel)) < l2_take_percent) begin
        waiting.push_back(read_memory(request_buffer.pop_front()));
        req_credit <= 1'b1;
      end

      // FILL BEATS OUT
      fill_valid <= 1'b0;
      if (sending == null) begin
        index = choose_fill();
        if (index >= 0) begin
          int beats;
          beats = waiting[index].word[47] ? 2 : 1;
          if (credits >= beats) begin
            sending = waiting[index];
            waiting.delete(index);
            l2_fill_start[channel] = cycle;
            beats_sent = 0;
            credits -= beats;
          end
        end
      end
      if (sending != null) begin
        fill_valid <= 1'b1;
        fill_data <= beats_sent == 0 ? sending.data[63:0] : sending.data[127:64];
        fill_tag <= {sending.word[47], sending.word[46:44], sending.word[43:38]};
        l2_beats[channel]++;
        beats_sent++;
        if (beats_sent == (sending.word[47] ? 2 : 1)) begin
          l2_fill_sent(sending.word, sending.data[63:0]);
          sending = null;
        end
      end
    end
    l2_credits[channel] = credits;
    l2_buffered[channel] = request_buffer.size();
    l2_pending[channel] = request_buffer.size() + waiting.size() + (sending != null ? 1 : 0);
  end

endmodule
