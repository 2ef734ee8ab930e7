# planted fault: the supply layers are obstructed over the whole outline, straps included
/^    LAYER M7 ;$/,/^     RECT/{
  /^     RECT/a\    LAYER M8 ;\n     RECT  0 0 197.424 124.2 ;\n    LAYER M9 ;\n     RECT  0 0 197.424 124.2 ;
}
