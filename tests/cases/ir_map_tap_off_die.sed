# Move the north-east VSS tap 1 mm north, off the die
/^VSS = /s/\["TopMetal1", 2269\.800, 1927\.800\]/["TopMetal1", 2269.800, 2927.800]/
