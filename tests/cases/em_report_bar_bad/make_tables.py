#!/usr/bin/env python3
# Current tables of the bar case

# Only the split of the 9.0 mA over the via4's three resistors differs

TOTAL = 9.0
SPLITS = {"VDD.straps.current.csv": (8.0, 0.7, 0.3),
          "VDD.straps.exits.current.csv": (5.6, 2.4, 1.0)}

for name, (at45, at40, at35) in SPLITS.items():
    rows = [("met5", 50, 50, "met5", 50, 45, TOTAL), ("met5", 50, 45, "met4", 50, 45, at45),
            ("met5", 50, 45, "met5", 50, 40, at40 + at35), ("met5", 50, 40, "met4", 50, 40, at40),
            ("met5", 50, 40, "met5", 50, 35, at35), ("met5", 50, 35, "met4", 50, 35, at35),
            ("met4", 50, 35, "met4", 50, 40, at35), ("met4", 50, 40, "met4", 50, 45, at40 + at35),
            ("met4", 50, 45, "met4", 50, 10, TOTAL), ("met4", 50, 10, "met3", 50, 10, 0.1),
            ("met3", 50, 10, "met2", 50, 10, 0.1), ("met2", 50, 10, "met1", 50, 10, 0.1),
            ("met1", 50, 10, "met1", 10, 10, 0.05), ("met1", 50, 10, "met1", 90, 10, 0.05)]
    with open(name, "w") as table:
        table.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                    "Node1 Y location,Current\n")
        for layer0, x0, y0, layer1, x1, y1, milliamps in rows:
            table.write(f"{layer0},{x0:.4f},{y0:.4f},{layer1},{x1:.4f},{y1:.4f},{milliamps * 1e-3:.3e}\n")
