s/older_sent = soft_valid & ready & (older != 4'd0);/older_sent = soft_valid \& ready;/
