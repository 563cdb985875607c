# Test images

IMAGE_WIDTH = 848
IMAGE_HEIGHT = 480


def checker(x, y):
    level = 255 if (x ^ y) & 1 else 0
    return level, level, level


def columns(x, y):
    return (x * 7) & 255, (x >> 2) & 255, (255 - x) & 255


def rows(x, y):
    return (y * 5) & 255, (y >> 1) & 255, 128


def constant(level):
    # Return an image of one grey level, for self-checks
    def pixel(x, y):
        return level, level, level
    return pixel


IMAGES = {
    "checker": checker,
    "columns": columns,
    "rows": rows,
}


def varies_along_y(image):
    # Compare every column of the first row with the same column of every row
    first = [image(x, 0) for x in range(IMAGE_WIDTH)]
    for y in range(1, IMAGE_HEIGHT):
        for x in range(IMAGE_WIDTH):
            if image(x, y) != first[x]:
                return True
    return False
