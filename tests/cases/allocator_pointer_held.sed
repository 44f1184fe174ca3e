# file: rtl/top_allocator.sv
# run: credit_withhold
# planted: out of turn
118s/if (!rst_n) begin/if (!(!rst_n)) begin/
