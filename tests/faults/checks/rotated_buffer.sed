# planted fault: the first transpose buffer is turned by 90 degrees, so its M4 supply rails run beside the M5 macro grid
0,/ fakeregfile_128x64 + FIXED /s/\( fakeregfile_128x64 + FIXED ( [0-9-]* [0-9-]* )\) [A-Z]* ;/\1 E ;/
