/^macro 5 /s/ north_row [0-9.]* / north_row 90.000 /
