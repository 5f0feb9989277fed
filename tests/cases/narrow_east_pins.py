import os
import re

with open(os.environ["FAULTS_IN"]) as file:
    text = file.read()


def pin_origin(text, name):
    match = re.search(r"\n    - " + re.escape(name) + r" \+ NET [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)", text)
    return int(match.group(1)), int(match.group(2))


def set_origin(text, name, x, y):
    pattern = re.compile(r"(\n    - " + re.escape(name) + r" \+ NET [^;]*?\+ FIXED \( )-?\d+ -?\d+( \))")
    return pattern.sub(lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text, count=1)


# TWO EAST PINS SWAPPED
# expect: FAIL: east pins out of order
# expect: FAIL: east pin ring_out_data[3] is not the base pin moved west
# expect: FAIL: east pin ring_out_data[4] is not the base pin moved west
low = pin_origin(text, "ring_out_data[3]")
high = pin_origin(text, "ring_out_data[4]")
text = set_origin(text, "ring_out_data[3]", *high)
text = set_origin(text, "ring_out_data[4]", *low)

# EAST PIN ONE M4 TRACK HIGHER
# expect: FAIL: east pin ring_out_valid is not the base pin moved west
x, y = pin_origin(text, "ring_out_valid")
text = set_origin(text, "ring_out_valid", x, y + 48)

with open(os.environ["FAULTS_OUT"], "w") as file:
    file.write(text)
