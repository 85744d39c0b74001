"""Bit-exact reference model of clic."""
