s/^\(    next.write = push ? SLOTS'(1) << tail : '0;\)$/\1 if (ready) next.write[5] = push \& (tail != 3'd5);/
