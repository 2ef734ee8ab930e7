# planted fault: every regular-Vt cell of both lanes becomes SLVT
/^ *[A-Za-z0-9_]*_ASAP7_75t_R \\u_\(fwd\|inv\)_lane\./s/_ASAP7_75t_R /_ASAP7_75t_SL /
