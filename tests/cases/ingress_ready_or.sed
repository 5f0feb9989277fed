s/ing_ready <= loaded \&\& (\&slice_ready);/ing_ready <= loaded || (\&slice_ready);/
