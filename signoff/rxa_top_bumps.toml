# Power sources of the top level; written by the bump-map generator
