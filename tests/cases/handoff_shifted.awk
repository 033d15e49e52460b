# The lane's resolved constraints with the setup budget of in_valid alone
# 20 ps later than that of the other ingress inputs
{ print }
$1 == "set_input_delay" && $3 == "fec_clk" && $4 == "-max" && $6 == "$ingress_inputs" {
    printf "set_input_delay -clock fec_clk -max %.3f [get_ports in_valid]\n", $5 + 20
    shifted++
}
END { exit shifted != 1 }
