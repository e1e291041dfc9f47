class Macro:
    def __init__(self):
        self.cell_class = None  # words of the first CLASS statement, such as ["CORE", "SPACER"]
        self.size = None        # (width, height) in microns

    @property
    def area(self):
        return self.size[0] * self.size[1]


# A macro read again from a later file replaces the earlier one.
def read_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = Macro()
                elif name and words[0] == "CLASS" and macros[name].cell_class is None:
                    macros[name].cell_class = words[1:]
                elif name and words[0] == "SIZE":
                    macros[name].size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros
