0,/word_valid <= 1'b0;/{//d}
