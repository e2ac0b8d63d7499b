# Trial of the metal-only mode on the lane with its spares routed. Each gate
# takes over a net from a cell of the same function with the same inputs, so
# the logic stays as it was.
drive _08542_ NAND2 A=_08539_ B=_08541_
drive _10366_ INV A=_00540_
