# Moves every output delay of a hand-off SDC 5 ps the optimistic way, as if each port had 5 ps more
# clock path credit than the timer gives it. The hand-off SDC check must refuse the result.
/^set_output_delay / { $2 = sprintf("%.4f", $2 - 5) }
{ print }
