s/^The final layout holds \([0-9]*\) spare cells/The final layout holds 1\1 spare cells/
