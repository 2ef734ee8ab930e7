# planted fault: the first two coefficient data pins trade places on the north edge
s/coef_data\[0\]/coef_data[swap]/
s/coef_data\[1\]/coef_data[0]/
s/coef_data\[swap\]/coef_data[1]/
