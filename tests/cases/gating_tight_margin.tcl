# Asks 20 ns of slack at every gate enable, more than a 10 ns core period can give
set gating_margin 20.0
