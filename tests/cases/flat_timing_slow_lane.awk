# Lane parasitics with every capacitance thirty times its value

BEGIN { factor = 30 }

/^\*D_NET/ { $3 = $3 * factor; print; next }
/^\*CAP/ { in_caps = 1; print; next }
/^\*(RES|CONN|END)/ { in_caps = 0 }
in_caps && NF >= 3 { $NF = $NF * factor }
{ print }
