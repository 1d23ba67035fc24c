"""Bit-exact numerics of the engine (placeholder table until the model lands)."""

EXP2_TABLE = [round(2.0 ** (i / 64.0) * (1 << 23)) for i in range(65)]
