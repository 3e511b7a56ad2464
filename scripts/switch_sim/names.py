import re


# Escaped names become plain identifiers, the same way in the netlist, the
# delay table and the probes, so that the testbench can reach a pin by a
# hierarchical name inside a macro.
def plain_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "".join(character if character.isalnum() or character == "_" else f"_{ord(character):02x}_"
                   for character in name)
