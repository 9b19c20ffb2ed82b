# The word stage does not reload in the cycle that its segment's last word is taken, which leaves one idle cycle per segment.
s/^  assign space        = !word_valid || word_ready;$/  assign space        = !word_valid || (word_ready \&\& word_index != 8'd255);/
