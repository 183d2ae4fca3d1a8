{
    "Metal2": {
        "width":             [5.0, 2.0, 3.0, 1.0, 2.0, 1.0, 1.0],
        "height":            [2.0, 5.0, 1.0, 3.0, 1.0, 2.0, 1.0],
        "space_to_fill":     0.42,
        "space_to_non_fill": 0.42
    },
    "Metal3": {
        "width":             [5.0, 2.0, 3.0, 1.0, 2.0, 1.0, 1.0],
        "height":            [2.0, 5.0, 1.0, 3.0, 1.0, 2.0, 1.0],
        "space_to_fill":     0.42,
        "space_to_non_fill": 0.42
    },
    "TopMetal2": {
        "width":             [10.0, 10.0, 5.0, 5.0],
        "height":            [10.0, 5.0, 10.0, 5.0],
        "space_to_fill":     3.0,
        "space_to_non_fill": 4.9
    }
}
