# Too many spares used: the A input of every grid cluster's OR4 moves to a net of its own
s/^( sg13g2_or4_1 spare_g[0-9x]+_or4_1_0 \(\.A\()([^)]*)\)/\1\2_moved)/
