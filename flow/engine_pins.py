#!/usr/bin/env python3
# Engine south edge pin order

# The shared buffer's port order, west to east: the ingress stream with its LSB at the west
# corner, then its handshake, then the egress stream and its handshake.
pins = [f"in_data[{bit}]" for bit in range(512)]
pins += ["in_valid", "in_ready"]
pins += [f"out_data[{bit}]" for bit in range(512)]
pins += ["out_valid", "out_ready"]

for pin in pins:
    print(pin)
