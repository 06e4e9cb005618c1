# Bad input of the top's equivalence check: the first two-input AND of the routed netlist becomes an OR.
0,/ sg13g2_and2_1 /s// sg13g2_or2_1 /
