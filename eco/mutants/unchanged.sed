# bad input of make eco-mutant-bad: changes the same line without changing its function, so
# that every run passes and eco/mutant_kill.sh must fail
s/^  assign older_left = older - {3'd0, older_sent};$/  assign older_left = older - {3'd0, (older_sent)};/
