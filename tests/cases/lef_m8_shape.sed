/^  OBS$/a\    LAYER M8 ;\n     RECT  10 10 20 20 ;
