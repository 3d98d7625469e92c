# bank 2 in the south row, on top of bank 0
dict set macro_rows bank_2 {west south MX}
