# Scales a layout picture of the flow to the sizes kept in runs/: klayout -zz
# -rd src=IN.png -rd big=OUT.png -rd small=OUT_small.png -r scale_image.py
import pya

image = pya.QImage(src)
for width, path in ((800, big), (400, small)):
    scaled = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
    scaled.convertToFormat(pya.QImage.Format_Indexed8).save(path)
