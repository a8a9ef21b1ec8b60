import sys

template, job, findings, constants = sys.argv[1:5]
liberty = sys.argv[5:]

# An x, an undriven net or a full_case of the reference needs dont_care, which the pass line then names.
kinds = {line.split()[0] for line in open(findings) if line.strip()}
loose = kinds & {"x", "undriven", "full_case", "parallel_case"}
if "stop" in kinds:
    sys.exit(f"{findings}: the reference was not written")

text = open(template).read()
text = text.replace("@LIBERTY@", "[" + ", ".join(f"'{path}'" for path in liberty) + "]")
text = text.replace("@GOLDEN_X@", "dont_care" if loose else "free")
text = text.replace("@CONSTANTS@\n", f"constants: {constants}\n" if constants else "")
open(job, "w").write(text)
print(f"{job}: golden_x {'dont_care for ' + ', '.join(sorted(loose)) if loose else 'free'}")
