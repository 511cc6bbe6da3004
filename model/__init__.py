"""Bit-exact reference model of Photinia-RSP."""
