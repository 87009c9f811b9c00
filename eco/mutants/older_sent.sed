# deliberate mutant: mutant 6 of the sign-off command's draw at the release run of 1.3,
# u_out.older_sent stuck at 1 where u_out.older_left is formed (rtl/pic_out.sv of the patched copy)
s/^  assign older_left = older - {3'd0, older_sent};$/  assign older_left = older - {3'd0, 1'b1};/
