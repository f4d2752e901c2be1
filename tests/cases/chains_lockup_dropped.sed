# Bad input for scripts/chain_balance.py: the slice's chain definitions with
# their first lockup latch left out, while the netlist keeps it
0,/^lockup /{/^lockup /d}
