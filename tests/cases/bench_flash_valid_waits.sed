# The flash output register loads only while tready is high, so the lane waits for tready before it raises tvalid.
s/^  assign advance    = !flash_tvalid || flash_tready;$/  assign advance    = flash_tready;/
