# The first synchronizer stage resets to 1, so every reset synchronizer releases one edge early.
s/^      meta <= 1'b0;$/      meta <= 1'b1;/
