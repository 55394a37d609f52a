# Move the north-east VSS tap 1 mm north, off the die
/^VSS = /s/\["TopMetal1", 2250\.600, 1859\.760\]/["TopMetal1", 2250.600, 2859.760]/
