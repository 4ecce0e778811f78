2ea670911e7b23497e52bf1b803f7a43528f7dc6cd7cff37af9ecac247fb27c9  final.def
