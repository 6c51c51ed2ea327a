# Clock tree evened out on the global routes by the layout tool's own tree repair

repair_clock_tree -max_skew 30
