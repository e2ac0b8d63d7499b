# The spares hold no AND2, so the mode must refuse this change.
drive _08542_ AND2 A=_08539_ B=_08541_
