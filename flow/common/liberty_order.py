# Stable order of a block's timing groups
#
# write_timing_model can list a pin's timing groups in another order each time it writes the same
# database, so the view's content changes and every stage that reads it runs again. Each pin's
# groups are sorted here by their text.

import re
import sys

from liberty_edges import block_end


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_order.py LIBERTY")
    path = sys.argv[1]
    text = open(path).read()

    # Sort the groups of each pin in place
    pins = 0
    output = ""
    position = 0
    for pin in re.finditer(r'pin\("[^"]*"\)\s*\{', text):
        if pin.start() < position:
            sys.exit(f"liberty_order: {path}: pin group inside a pin at offset {pin.start()}")
        end = block_end(text, pin.start())
        block = text[pin.start():end]
        groups = []
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            if groups and timing.start() < groups[-1][1]:
                sys.exit(f"liberty_order: {path}: timing group inside a timing group at offset {pin.start()}")
            groups.append((timing.start(), block_end(block, timing.start())))
        if len(groups) > 1:
            for (_, left_end), (right_start, _) in zip(groups, groups[1:]):
                if block[left_end:right_start].strip():
                    sys.exit(f"liberty_order: {path}: text between timing groups at offset {pin.start()}")
            separator = block[groups[0][1]:groups[1][0]]
            ordered = sorted(block[start:stop] for start, stop in groups)
            block = block[:groups[0][0]] + separator.join(ordered) + block[groups[-1][1]:]
        output += text[position:pin.start()] + block
        position = end
        pins += 1
    output += text[position:]
    if pins == 0:
        sys.exit(f"liberty_order: {path}: no pin groups")
    with open(path, "w") as stream:
        stream.write(output)
    print(f"liberty_order: {path}: timing groups of {pins} pins in sorted order")


if __name__ == "__main__":
    main()
