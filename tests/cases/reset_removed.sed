# planted: inv_ready unknown
/done_seen <= '1;/d
