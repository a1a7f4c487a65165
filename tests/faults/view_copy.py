# deliberate test bug helper: a copy of the hand-off views that links to the good files (make handoff-faults)
import os
import shutil


def linked_copy(source, target):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isfile(path):
            os.symlink(os.path.abspath(path), os.path.join(target, name))


def read(target, name):
    with open(os.path.join(target, name)) as handle:
        return handle.read()


def replace(target, name, text):
    path = os.path.join(target, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote the bad {name} to {target}")
