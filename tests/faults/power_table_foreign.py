import sys

source, target = sys.argv[1:3]
with open(source) as table, open(target, "w") as out:
    for number, line in enumerate(table):
        fields = line.split("\t")
        if number and fields[1] == "sg13g2_sdfrbpq_1" and not line.startswith("foreign_"):
            fields[0] = "foreign_" + fields[0]
            line = "\t".join(fields)
            out.write(line)
            out.writelines(table)
            break
        out.write(line)
