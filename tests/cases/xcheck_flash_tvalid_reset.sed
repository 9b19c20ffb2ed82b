# The flash output valid loses its reset, so it is unknown until the lane leaves reset.
/^      flash_tvalid <= 1'b0;$/d
