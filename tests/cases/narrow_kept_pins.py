import os
import re

with open(os.environ["FAULTS_IN"]) as file:
    text = file.read()


def move_pin(text, name, dx, dy):
    pattern = re.compile(r"(\n    - " + re.escape(name) + r" \+ NET [^;]*?\+ FIXED \( )(-?\d+) (-?\d+)( \))")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text, count=1)


# NORTH PIN ONE M5 TRACK EAST
# expect: FAIL: north pin egr_data[0] moved
text = move_pin(text, "egr_data[0]", 48, 0)

# SOUTH PIN ONE M5 TRACK WEST
# expect: FAIL: south pin ing_data[5] moved
text = move_pin(text, "ing_data[5]", -48, 0)

# WEST PIN ON ANOTHER LAYER
# expect: FAIL: west pin core_clk moved
text = re.sub(r"(\n    - core_clk \+ NET [^;]*?\+ LAYER )M4", r"\1M6", text, count=1)

# expect: kept pin check: 3 failures
with open(os.environ["FAULTS_OUT"], "w") as file:
    file.write(text)
