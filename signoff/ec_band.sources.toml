# Supply sources of the 5:1 outline (releases 1.0 to 1.2)
[power]
# The top feeds the partition only at the north ends of its TopMetal1 straps,
# whose centres lie at x = 9.68 + 40k um (VDD) and 29.68 + 40k um (VSS).
sources.VDD = [
    ["TopMetal1", 9.68, 729.32], ["TopMetal1", 49.68, 729.32], ["TopMetal1", 89.68, 729.32],
    ["TopMetal1", 129.68, 729.32], ["TopMetal1", 169.68, 729.32], ["TopMetal1", 209.68, 729.32],
    ["TopMetal1", 249.68, 729.32], ["TopMetal1", 289.68, 729.32], ["TopMetal1", 329.68, 729.32],
    ["TopMetal1", 369.68, 729.32], ["TopMetal1", 409.68, 729.32], ["TopMetal1", 449.68, 729.32],
    ["TopMetal1", 489.68, 729.32], ["TopMetal1", 529.68, 729.32], ["TopMetal1", 569.68, 729.32],
    ["TopMetal1", 609.68, 729.32], ["TopMetal1", 649.68, 729.32], ["TopMetal1", 689.68, 729.32],
    ["TopMetal1", 729.68, 729.32], ["TopMetal1", 769.68, 729.32], ["TopMetal1", 809.68, 729.32],
    ["TopMetal1", 849.68, 729.32], ["TopMetal1", 889.68, 729.32], ["TopMetal1", 929.68, 729.32],
    ["TopMetal1", 969.68, 729.32], ["TopMetal1", 1009.68, 729.32], ["TopMetal1", 1049.68, 729.32],
    ["TopMetal1", 1089.68, 729.32],
]
sources.VSS = [
    ["TopMetal1", 29.68, 729.32], ["TopMetal1", 69.68, 729.32], ["TopMetal1", 109.68, 729.32],
    ["TopMetal1", 149.68, 729.32], ["TopMetal1", 189.68, 729.32], ["TopMetal1", 229.68, 729.32],
    ["TopMetal1", 269.68, 729.32], ["TopMetal1", 309.68, 729.32], ["TopMetal1", 349.68, 729.32],
    ["TopMetal1", 389.68, 729.32], ["TopMetal1", 429.68, 729.32], ["TopMetal1", 469.68, 729.32],
    ["TopMetal1", 509.68, 729.32], ["TopMetal1", 549.68, 729.32], ["TopMetal1", 589.68, 729.32],
    ["TopMetal1", 629.68, 729.32], ["TopMetal1", 669.68, 729.32], ["TopMetal1", 709.68, 729.32],
    ["TopMetal1", 749.68, 729.32], ["TopMetal1", 789.68, 729.32], ["TopMetal1", 829.68, 729.32],
    ["TopMetal1", 869.68, 729.32], ["TopMetal1", 909.68, 729.32], ["TopMetal1", 949.68, 729.32],
    ["TopMetal1", 989.68, 729.32], ["TopMetal1", 1029.68, 729.32], ["TopMetal1", 1069.68, 729.32],
    ["TopMetal1", 1109.68, 729.32],
]
