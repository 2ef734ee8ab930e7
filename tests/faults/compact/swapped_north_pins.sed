# planted fault: the first two coefficient data pins trade places on the north edge
/^PINS /,/^END PINS/{
s/ coef_data\[0\] / coef_data[swap] /g
s/ coef_data\[1\] / coef_data[0] /g
s/ coef_data\[swap\] / coef_data[1] /g
}
