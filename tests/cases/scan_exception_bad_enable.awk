# Scan flop with its scan enable tied high

BEGIN { flop = "\\u_pilot_hi.cic_i[0]_reg" }
$1 ~ /^SDFH/ && $2 == flop { in_flop = 1 }
in_flop && sub(/\.SE\([^)]*\)/, ".SE(1'b1)") { tied++ }
in_flop && /;/ { in_flop = 0 }
{ print }
END { print "scan enables tied high: " tied + 0 > "/dev/stderr" }
