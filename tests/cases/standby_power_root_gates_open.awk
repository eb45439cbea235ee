# Root clock gates held open by their test enable

/^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +\\u_clock_control\.u_gate_/ { in_gate = 1 }
in_gate && sub(/\.SE\([^)]*\)/, ".SE(1'b1)") { held++ }
in_gate && /;/ { in_gate = 0 }
{ print }
END { print "root gates held open: " held > "/dev/stderr" }
