# a spare AND-OR-invert moved east by one database unit and a spare buffer resized, in the routed DEF
s/^( *- spare_g000_a21oi_1_0 sg13g2_a21oi_1 \+ FIXED \( )([0-9]+)0 /\1\21 /
s/^( *- spare_g001_buf_4_0 )sg13g2_buf_4 /\1sg13g2_buf_8 /
