import os


def read(path):
    with open(path) as stream:
        return stream.read()


# the text goes beside the file and is renamed over it, so that a file that
# is a link into another build is replaced and never written through
def replace(path, text):
    temporary = path + ".fault"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)
