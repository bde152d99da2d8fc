# Hand-off SDC with one port delay moved
# Delay the latest arrival at in_i_re[9] by 2 ns, enough to make it the worst clk_samp input,
# and keep every other line.
$1 == "set_input_delay" && / -max / && $NF == "{in_i_re[9]}]" {
    $2 = sprintf("%.4f", $2 + 2.0)
}
{ print }
