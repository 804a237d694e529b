# Every pad stays, including those whose core side is read only once the
# scan chains are stitched
setattr -set keep 1 t:sg13g2_IOPad*
