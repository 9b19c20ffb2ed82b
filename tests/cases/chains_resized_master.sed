# Give the first scan flop at position 5 of a chain, as listed with drive 1,
# drive 2 in the list only, as if repair had resized it and the list missed it.
0,/^\(5 flop .* sg13g2_sdfrbpq\)_1$/s//\1_2/
