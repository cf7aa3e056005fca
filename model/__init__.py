"""Bit-exact reference model of the CABAC lanes."""
