import json
import sys

# One word per bench run of a design description, its name and its plusargs joined by commas
# (+test=backpressure +seed=3 is backpressure_seed_3:+test=backpressure,+seed=3). An entry that
# cannot be named this way is printed with an empty name.
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = entry.split()
    parts = []
    for word in words:
        key, equals, value = word.removeprefix("+").partition("=")
        parts.append(value if key == "test" else f"{key}_{value}" if equals else key)
    name = "_".join(parts)
    if not words or any(not word.startswith("+") for word in words) or any(mark in entry for mark in ",:/"):
        name = ""
    print(f"{name}:{','.join(words)}")
