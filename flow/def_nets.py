# Statements of the nets in a DEF's NETS section, shared by def_patches.py and def_routes.py


def net_statements(lines):
    """Yield each net's name as the DEF writes it and its whole statement, the lines joined by spaces."""
    in_nets = False
    name = None
    text = []
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            return
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1]
            text = []
        if name is None:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield name, " ".join(text)
            name = None
